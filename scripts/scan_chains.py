# Scan chain trace on a gate-level netlist

import argparse
import re
import sys

CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_cfg", "rd_clk0", "rd_clk1", "rd_clk2", "rd_clk3"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO", "A_DOUT"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|[().,;{}=]|\S")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths")
args = parser.parse_args()


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


def is_buffer(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_"))


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


# read the netlist
with open(args.netlist) as handle:
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)

statements = []
current = []
for token in TOKEN.findall(text):
    if token == ";":
        statements.append(current)
        current = []
    elif token == "endmodule":
        current = []
    else:
        current.append(token)

# instances, pin to net, and each net's loads and driver
instances = {}
loads = {}
driver = {}
aliases = {}
for statement in statements:
    if not statement or statement[0] in ("module", "input", "output", "inout", "wire"):
        continue
    if statement[0] == "assign":
        if len(statement) != 4 or statement[2] != "=":
            fail(f"unparsed assign: {' '.join(statement)}")
        target, source = statement[1], statement[3]
        aliases.setdefault(source, []).append(target)
        driver[target] = ("assign", source)
        continue
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        fail(f"unparsed statement: {' '.join(statement[:6])}")
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            fail(f"unparsed pin list of {name}")
        pin = statement[index + 1]
        depth = 0
        end = index + 2
        while True:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        nets = [token for token in statement[index + 3:end] if token not in ("{", "}", ",")]
        pins[pin] = nets
        for net in nets:
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        index = end + 1
    instances[name] = (master, {pin: nets[0] if len(nets) == 1 else None for pin, nets in pins.items()})

flops = {name for name, (master, _) in instances.items() if is_flop(master)}
scan_flops = {name for name in flops if "SCD" in instances[name][1]}
print(f"scan_chains: {len(instances)} instances, {len(scan_flops)} scan flops, "
      f"{len(flops) - len(scan_flops)} other flops in {args.netlist}")
if not scan_flops:
    fail("no scan flops in the netlist")


# scan pins and ports reached from a net through buffers and inverters
def scan_sinks(net):
    sinks = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            sinks.append(("port", net, inversions))
        for target in aliases.get(net, []):
            pending.append((target, inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if is_buffer(master) and pin == "A":
                output = pins.get("X") or pins.get("Y")
                if output:
                    pending.append((output, inversions + master.startswith("sg13g2_inv_")))
            elif name in scan_flops and pin == "SCD":
                sinks.append(("flop", name, inversions))
    return sinks


# port behind a net, back through buffers, assigns and clock gates
def source_port(net):
    inversions = 0
    for _ in range(200):
        if net not in driver:
            return net, inversions
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = instances[name]
        if is_buffer(master):
            inversions += master.startswith("sg13g2_inv_")
            net = pins.get("A")
        elif master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
            net = pins.get("CLK")
        else:
            return f"{master} {name}", inversions
        if net is None:
            return "an unconnected pin", inversions
    return "a loop", inversions


# follow each chain from scan_in to scan_out
on_chain = {}
lengths = []
inverted = []
for chain, clock in enumerate(CHAIN_CLOCKS):
    net = f"scan_in[{chain}]"
    order = []
    inversions = 0
    while True:
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            where = f"after {order[-1]}" if order else f"at scan_in[{chain}]"
            fail(f"chain {chain} has {len(sinks)} scan sinks {where}: "
                 + ", ".join(f"{kind} {name}" for kind, name, _ in sinks[:4]))
        kind, name, steps = sinks[0]
        inversions += steps
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {name}")
            break
        if name in on_chain:
            fail(f"chain {chain} meets {name} of chain {on_chain[name]}")
        on_chain[name] = chain
        order.append(name)
        pins = instances[name][1]
        if pins.get("Q") and pins.get("Q_N"):
            fail(f"{name} drives both Q and Q_N, which the trace does not follow")
        net = pins.get("Q") or pins.get("Q_N")
        if net is None:
            fail(f"{name} has no output net")
        inversions += "Q_N" in pins and pins.get("Q") is None

    # check clock and scan enable of every flop
    clocks = {}
    for name in order:
        pins = instances[name][1]
        port, clock_inversions = source_port(pins.get("CLK"))
        clocks.setdefault((port, clock_inversions % 2), []).append(name)
        enable, enable_inversions = source_port(pins.get("SCE"))
        if enable != "scan_en" or enable_inversions % 2:
            fail(f"chain {chain}: SCE of {name} comes from {enable}, not scan_en")
    if list(clocks) != [(clock, 0)]:
        found = ", ".join(f"{port}{' inverted' if inv else ''} ({len(names)} flops)" for (port, inv), names in clocks.items())
        fail(f"chain {chain} should run on the rising edge of {clock}, found {found}")
    lengths.append(len(order))
    inverted.append(inversions % 2)
    print(f"chain {chain:2d} on {clock:8s} {len(order):5d} flops, "
          f"{'inverting' if inversions % 2 else 'not inverting'}, {order[0]} to {order[-1]}")

# every flop on a chain
missing = sorted(flops - set(on_chain))
if missing:
    fail(f"{len(missing)} flops are on no chain, such as {', '.join(missing[:3])}")
print(f"scan_chains: {len(on_chain)} flops on {len(CHAIN_CLOCKS)} chains, longest {max(lengths)}")

with open(args.plusargs, "w") as handle:
    for chain, length in enumerate(lengths):
        handle.write(f"+length{chain}={length} +invert{chain}={inverted[chain]}\n")
