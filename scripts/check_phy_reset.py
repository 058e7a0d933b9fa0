#!/usr/bin/env python3
"""PHY output flops without asynchronous reset."""

import argparse
import os
import re
import sys
from collections import deque


def fail(message):
    print(f"check_phy_reset: FAIL: {message}")
    sys.exit(1)


# read the kit Liberty: pin directions, functions and the asynchronous pins of each register
def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    header = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            match = header.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                inside_test = "test_cell" in stack[:-1]
                if kind == "cell":
                    cell = {"pins": {}, "sequential": False, "async": []}
                    cells[name] = cell
                elif cell is not None and not inside_test and kind == "pin" and stack[-2] == "cell":
                    pin = {"direction": None, "function": None}
                    cell["pins"][name] = pin
                elif cell is not None and not inside_test and kind in ("ff", "latch", "statetable"):
                    cell["sequential"] = True
                line = line[match.end():]
            match = attribute.match(line)
            if match and stack and cell is not None and "test_cell" not in stack:
                key, value = match.group(1), match.group(2).strip()
                if stack[-1] == "pin" and pin is not None and key in ("direction", "function"):
                    pin[key] = value
                elif stack[-1] in ("ff", "latch") and key in ("clear", "preset"):
                    cell["async"].append((key, value))
            closes = line.count("}") - line.count("{")
            for _ in range(max(closes, 0)):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


# split an asynchronous condition into its pin and the level that asserts it
def async_pin(expression):
    text = re.sub(r"[\s()]", "", expression)
    match = re.fullmatch(r"(!)?([A-Za-z_]\w*)(')?", text)
    if not match:
        return None
    low = bool(match.group(1)) != bool(match.group(3))
    return match.group(2), (0 if low else 1)


# parse the flat netlist into declarations and instances
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[{}()\[\]:;,.=]")


def tokens_of(text):
    position = 0
    result = []
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            fail(f"netlist: cannot read '{text[position:position + 40]}'")
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        result.append(token)
        position = match.end()
    return result


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"netlist: expected one flat module, found {len(modules)}")
    body = modules[0]
    statements = body.split(";")
    widths = {}
    ports = {}
    instances = []
    assigns = []
    for statement in statements[1:]:
        words = tokens_of(statement)
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            width, names = None, words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in [word for word in names if word != ","]:
                widths[name] = width
                if words[0] != "wire":
                    ports[name] = words[0]
        elif words[0] == "assign":
            split = words.index("=")
            assigns.append((words[1:split], words[split + 1:]))
        elif len(words) > 2 and words[2] == "(":
            connections = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connections[pin] = words[start:end]
                index = end + 1
                if index < len(words) and words[index] == ",":
                    index += 1
            instances.append((words[0], words[1], connections))
        else:
            fail(f"netlist: unexpected statement '{' '.join(words[:6])}'")
    return widths, ports, instances, assigns


# expand a connection into single bits, most significant first
def bits_of(words, widths):
    result = []
    index = 0

    def one(position):
        word = words[position]
        constant = re.fullmatch(r"(\d+)'([bhdoBHDO])([0-9a-fA-FxXzZ_]+)", word)
        if constant:
            size = int(constant.group(1))
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["const:x"] * size, position + 1
            value = int(digits, base)
            return [f"const:{(value >> bit) & 1}" for bit in reversed(range(size))], position + 1
        if position + 1 < len(words) and words[position + 1] == "[":
            high = int(words[position + 2])
            if words[position + 3] == ":":
                low = int(words[position + 4])
                return [f"{word}[{bit}]" for bit in range(high, low - 1, -1)], position + 6
            return [f"{word}[{high}]"], position + 4
        if word not in widths:
            fail(f"netlist: undeclared net {word}")
        if widths[word] is None:
            return [word], position + 1
        high, low = widths[word]
        step = -1 if high >= low else 1
        return [f"{word}[{bit}]" for bit in range(high, low + step, step)], position + 1

    while index < len(words):
        if words[index] in ("{", "}", ","):
            index += 1
            continue
        expanded, index = one(index)
        result.extend(expanded)
    return result


def main():
    parser = argparse.ArgumentParser(description="Fail if a phy_* output is driven from a flop with an active asynchronous set or reset.")
    parser.add_argument("netlist", help="synthesized netlist (the flow's 1_2_yosys.v)")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                                                          "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--prefix", default="phy_", help="output ports to check")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.liberty):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    print(f"check_phy_reset: reading {arguments.liberty}")
    cells = read_liberty(arguments.liberty)
    registers = [name for name, cell in cells.items() if cell["sequential"]]
    if not registers:
        fail("no registers found in the Liberty file")
    print(f"check_phy_reset: {len(cells)} cells, {len(registers)} of them registers")

    print(f"check_phy_reset: reading {arguments.netlist}")
    widths, ports, instances, assigns = read_netlist(arguments.netlist)
    print(f"check_phy_reset: {len(instances)} instances, {len(assigns)} assigns")

    # map every bit to what drives it
    driver = {}
    for kind, name, connections in instances:
        if kind not in cells:
            continue
        for pin, words in connections.items():
            if pin not in cells[kind]["pins"]:
                fail(f"{name}: pin {pin} is not a pin of {kind}")
            if cells[kind]["pins"][pin]["direction"] == "output":
                for bit in bits_of(words, widths):
                    driver[bit] = ("cell", kind, name, pin, connections)
    for left, right in assigns:
        left_bits = bits_of(left, widths)
        right_bits = bits_of(right, widths)
        if len(left_bits) != len(right_bits):
            fail(f"assign of {len(right_bits)} bits to {len(left_bits)} bits: {' '.join(left)}")
        for target, source in zip(left_bits, right_bits):
            driver[target] = ("assign", source)
    unknown = sorted({kind for kind, _, _ in instances if kind not in cells})
    if unknown:
        print(f"check_phy_reset: cells without a Liberty model, a cone that reaches one fails: {', '.join(unknown)}")

    # follow a net through buffers and inverters to a constant
    def constant_of(bit, depth=0):
        if bit.startswith("const:"):
            return None if bit == "const:x" else int(bit[6:])
        if depth > 64 or bit not in driver:
            return None
        entry = driver[bit]
        if entry[0] == "assign":
            return constant_of(entry[1], depth + 1)
        _, kind, _, pin, connections = entry
        function = re.sub(r"[\s()]", "", cells[kind]["pins"][pin]["function"] or "")
        if function in ("0", "1"):
            return int(function)
        inputs = [name for name, item in cells[kind]["pins"].items() if item["direction"] == "input"]
        if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
            source = bits_of(connections[inputs[0]], widths)
            if len(source) != 1:
                return None
            value = constant_of(source[0], depth + 1)
            if value is None:
                return None
            return value if function == inputs[0] else 1 - value
        return None

    # trace each output bit back to its first registers
    outputs = [name for name, direction in ports.items() if direction == "output" and name.startswith(arguments.prefix)]
    if not outputs:
        fail(f"no output port starts with {arguments.prefix}")
    checked = {}
    problems = []
    output_bits = 0
    for port in sorted(outputs):
        for bit in bits_of([port], widths):
            output_bits += 1
            queue = deque([bit])
            seen = set()
            found = 0
            while queue:
                net = queue.popleft()
                if net in seen:
                    continue
                seen.add(net)
                if net.startswith("const:"):
                    continue
                if net not in driver:
                    if ports.get(net.split("[")[0]) == "input":
                        problems.append(f"{bit}: reaches input port {net} without a register")
                    else:
                        problems.append(f"{bit}: net {net} has no driver")
                    continue
                entry = driver[net]
                if entry[0] == "assign":
                    queue.append(entry[1])
                    continue
                _, kind, name, _, connections = entry
                if cells[kind]["sequential"]:
                    found += 1
                    checked.setdefault(name, (kind, connections, set()))[2].add(bit)
                    continue
                for pin, words in connections.items():
                    if cells[kind]["pins"][pin]["direction"] == "input":
                        queue.extend(bits_of(words, widths))
            if found == 0 and not any(problem.startswith(f"{bit}:") for problem in problems):
                if constant_of(bit) is None:
                    problems.append(f"{bit}: no register in its fan-in")

    # judge the asynchronous pins of every register found
    for name, (kind, connections, reached) in sorted(checked.items()):
        for condition, expression in cells[kind]["async"]:
            parsed = async_pin(expression)
            if parsed is None:
                problems.append(f"{name} ({kind}): cannot read its {condition} condition '{expression}'")
                continue
            pin, active = parsed
            if pin not in connections:
                problems.append(f"{name} ({kind}): {condition} pin {pin} unconnected")
                continue
            net = bits_of(connections[pin], widths)
            value = constant_of(net[0]) if len(net) == 1 else None
            if value != 1 - active:
                what = "asynchronous reset" if condition == "clear" else "asynchronous set"
                problems.append(f"{name} ({kind}) drives {', '.join(sorted(reached)[:3])}: {what} pin {pin} on "
                                f"{' '.join(connections[pin])}, not tied inactive")

    print(f"check_phy_reset: {output_bits} bits of {len(outputs)} {arguments.prefix}* outputs, "
          f"{len(checked)} registers in their fan-in")
    for problem in problems:
        print(f"check_phy_reset: {problem}")
    if problems:
        fail(f"{len(problems)} problem{'' if len(problems) == 1 else 's'}")
    print("check_phy_reset: PASS, no phy_* output register has an active asynchronous set or reset")


if __name__ == "__main__":
    main()
