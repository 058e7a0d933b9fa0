# Lane read latency check

import argparse
import collections
import os
import re
import sys

import odb

LANES = 4
LANE_BITS = 16
LIMIT = 10
SPECIFIED = (9, 10)
MAX_STAGES = 8

# cycles that the netlist does not show
MARGIN = 1
LATE = 1
SRAM_WRITE = 1
LANE_SKEW = 2

parser = argparse.ArgumentParser()
parser.add_argument("database")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def finish():
    if failures:
        print(f"lane_latency: FAIL ({len(failures)} misses)")
        sys.exit(1)
    print("lane_latency: PASS")
    sys.exit(0)


print(f"lane_latency: reading {args.database}")
if not os.path.isfile(args.database):
    fail(f"cannot read {args.database}")
    finish()
db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None or db.getChip() is None:
    fail(f"cannot read {args.database}")
    finish()
block = db.getChip().getBlock()

# sort the masters
kinds = {}


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if name not in kinds:
        terms = {term.getName(): term for term in master.getMTerms()}
        inputs = [term for term in terms.values() if term.getIoType() == "INPUT" and term.getSigType() in ("SIGNAL", "CLOCK")]
        clocked = any(term.getSigType() == "CLOCK" for term in inputs)
        if master.isBlock():
            kinds[name] = "macro"
        elif clocked and "D" in terms:
            kinds[name] = "flop"
        elif clocked:
            kinds[name] = "clock gate"
        elif inputs:
            kinds[name] = "logic"
        else:
            kinds[name] = "other"
    return kinds[name]


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() in ("SIGNAL", "CLOCK") and iterm.getNet()]


def signal_outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getSigType() == "SIGNAL" and iterm.getNet()]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def passes_through(inst):
    return kind(inst) == "logic" and len(signal_inputs(inst)) == 1 and len(signal_outputs(inst)) == 1


# trace clock pins back to their port
domains = {}


def clock_source(net):
    start = net.getName()
    for _ in range(100):
        if net.getName() in domains:
            break
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            domains[net.getName()] = ports[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            domains[net.getName()] = None
            break
        driver = drivers[0].getInst()
        if passes_through(driver):
            net = signal_inputs(driver)[0].getNet()
        elif kind(driver) == "clock gate":
            net = [iterm for iterm in signal_inputs(driver) if iterm.getSigType() == "CLOCK"][0].getNet()
        else:
            domains[net.getName()] = None
            break
    domains[start] = domains.get(net.getName())
    return domains[start]


# An SRAM also has a test clock, tied off in this design, so the clock that reaches a port counts.
def domain(inst):
    clock_pins = [iterm for iterm in signal_inputs(inst) if iterm.getSigType() == "CLOCK"]
    clocks = {clock_source(iterm.getNet()) for iterm in clock_pins} - {None}
    return clocks.pop() if len(clocks) == 1 else None


# Search forward by register stages, fewest first. Only a flop's D pin carries data,
# because scan data and scan enable are held off in functional operation.
def stages_from(start, targets):
    distance = {start.getName(): 0}
    previous = {start.getName(): None}
    reached = {}
    queue = collections.deque([start])
    while queue:
        net = queue.popleft()
        cost = distance[net.getName()]
        for iterm in loads(net):
            inst = iterm.getInst()
            step = None
            if kind(inst) == "macro":
                if inst.getName() in targets and iterm.getMTerm().getName().startswith("A_DIN"):
                    pin = (inst.getName(), iterm.getMTerm().getName())
                    reached.setdefault(pin, net)
                continue
            if kind(inst) == "flop" and iterm.getMTerm().getName() == "D":
                step = 1
            elif kind(inst) == "logic":
                step = 0
            if step is None or cost + step > MAX_STAGES:
                continue
            for output in signal_outputs(inst):
                name = output.getNet().getName()
                if name not in distance or distance[name] > cost + step:
                    distance[name] = cost + step
                    previous[name] = (net, inst if step else None)
                    if step:
                        queue.append(output.getNet())
                    else:
                        queue.appendleft(output.getNet())
    return distance, previous, reached


def flops_on_path(previous, net):
    flops = []
    name = net.getName()
    while previous[name] is not None:
        net, inst = previous[name]
        if inst is not None:
            flops.append(inst)
        name = net.getName()
    return list(reversed(flops))


# Follow one flop's output through buffers only. Antenna diodes load a net without
# driving anything, so they are passed over.
def direct_loads(net):
    found = []
    for iterm in loads(net):
        inst = iterm.getInst()
        if passes_through(inst):
            found += direct_loads(signal_outputs(inst)[0].getNet())
        elif kind(inst) == "flop" and iterm.getMTerm().getName() in ("SCD", "SCE"):
            continue
        elif kind(inst) == "logic" and not signal_outputs(inst):
            continue
        else:
            found.append(iterm)
    return found


def flop_output(inst):
    return [iterm for iterm in signal_outputs(inst) if iterm.getMTerm().getName() == "Q"][0].getNet()


def logic_cone(net, seen=None):
    seen = set() if seen is None else seen
    flops = set()
    for iterm in loads(net):
        inst = iterm.getInst()
        if kind(inst) == "flop" and iterm.getMTerm().getName() == "D":
            flops.add(inst.getName())
        elif kind(inst) == "logic" and inst.getName() not in seen:
            seen.add(inst.getName())
            for output in signal_outputs(inst):
                flops |= logic_cone(output.getNet(), seen)
    return flops


def plain(name):
    return name.replace("\\", "")


# find the read buffer SRAMs
srams = {inst.getName(): inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith("RM_IHPSG13_1P_") and "rbuf" in inst.getName()}
if not srams:
    fail("no read buffer SRAM (RM_IHPSG13_1P_* under rbuf) in the database")
    finish()
for name, inst in sorted(srams.items()):
    clock = domain(inst)
    print(f"read buffer SRAM {plain(name)} ({inst.getMaster().getName()}) on {clock}")
    if clock != "clk_core":
        fail(f"{plain(name)} is clocked by {clock}, not clk_core")

# find the lane ports
ports = collections.defaultdict(dict)
for bterm in block.getBTerms():
    found = re.fullmatch(r"lane(\d+)_(data\[(\d+)\]|valid)", bterm.getName())
    if found and bterm.getNet():
        ports[int(found.group(1))][found.group(3) or "valid"] = bterm.getNet()
flops = [inst for inst in block.getInsts() if kind(inst) == "flop"]

results = {}
for lane in range(LANES):
    clock = f"rd_clk{lane}"
    data_bits = sorted(key for key in ports[lane] if key != "valid")
    if len(data_bits) != LANE_BITS or "valid" not in ports[lane]:
        fail(f"lane {lane} has {len(data_bits)} data ports and {'a' if 'valid' in ports[lane] else 'no'} valid port")
        continue
    print(f"lane {lane}: tracing {len(data_bits)} data bits")

    # trace every data bit to the read buffer
    capture_data = 0
    core = collections.defaultdict(set)
    merge = set()
    for bit in data_bits:
        _, previous, reached = stages_from(ports[lane][bit], srams)
        for name in srams:
            pins = [pin for pin in reached if pin[0] == name]
            if not pins:
                fail(f"lane {lane} data bit {bit} reaches no data pin of {plain(name)}")
        for (name, pin), net in sorted(reached.items()):
            path = flops_on_path(previous, net)
            clocks = [domain(inst) for inst in path]
            lane_stages = 0
            while lane_stages < len(clocks) and clocks[lane_stages] == clock:
                lane_stages += 1
            if lane_stages == 0 or any(c != "clk_core" for c in clocks[lane_stages:]) or lane_stages == len(clocks):
                fail(f"lane {lane} data bit {bit} to {plain(name)}/{pin} passes registers on {clocks}")
                continue
            capture_data = max(capture_data, lane_stages)
            core[name].add(len(clocks) - lane_stages)
            merge.add(path[lane_stages].getName())
    if not merge:
        continue

    # find the synchronizers from this lane's clock into clk_core
    chains = []
    for source in flops:
        if domain(source) != clock:
            continue
        for iterm in direct_loads(flop_output(source)):
            first = iterm.getInst()
            if kind(first) != "flop" or iterm.getMTerm().getName() != "D" or domain(first) != "clk_core":
                continue
            chain = [first]
            while chain[-1].getName() not in merge:
                following = direct_loads(flop_output(chain[-1]))
                if len(following) != 1:
                    break
                after = following[0].getInst()
                if kind(after) != "flop" or following[0].getMTerm().getName() != "D" \
                        or domain(after) != "clk_core" or after.getName() in merge:
                    break
                chain.append(after)
            chains.append((source, chain))

    # keep those that release the data, driven by the valid pin
    distance, _, _ = stages_from(ports[lane]["valid"], {})
    pointer = []
    groups = collections.defaultdict(list)
    for source, chain in chains:
        if not logic_cone(flop_output(chain[-1])) & merge:
            continue
        source_stages = distance.get(flop_output(source).getName())
        groups[plain(chain[0].getName()).rsplit(".", 1)[0]].append((source_stages, len(chain)))
        if source_stages is not None:
            pointer.append((source_stages, len(chain)))
    for group, members in sorted(groups.items()):
        role = "write pointer" if any(stages is not None for stages, _ in members) else "also gates the pop"
        depths = "/".join(str(depth) for depth in sorted({depth for _, depth in members}))
        print(f"  {role}: {group}, {len(members)} bits, {depths} stages")
    if not pointer:
        fail(f"lane {lane}: no synchronizer from {clock} into clk_core carries a pointer driven by lane{lane}_valid")
        continue

    capture_pointer = max(stages for stages, _ in pointer)
    depths = sorted({depth for _, depth in pointer})
    if len(depths) > 1:
        fail(f"lane {lane}: the write pointer bits pass {depths} synchronizer stages")
    if depths[0] < 2:
        fail(f"lane {lane}: the write pointer passes only {depths[0]} synchronizer stage")
    if capture_data > capture_pointer:
        fail(f"lane {lane}: data is captured in {capture_data} stages, after its write pointer ({capture_pointer})")
    for name in srams:
        if len(core[name]) > 1:
            fail(f"lane {lane}: the data bits reach {plain(name)} through {sorted(core[name])} clk_core stages")

    capture = max(capture_data, capture_pointer)
    sync = depths[-1]
    core_stages = max(max(stages) for stages in core.values())
    nominal = capture + sync + MARGIN + core_stages + SRAM_WRITE + LANE_SKEW
    results[lane] = {
        "capture": capture, "sync": sync, "core": {name: max(stages) for name, stages in core.items()},
        "nominal": nominal, "late": nominal + LATE,
    }

# report
print()
print("latency = capture on rd_clk + synchronizer stages + trained margin 1 (+ late resolution 1)")
print("          + clk_core stages to the SRAM pin + SRAM write 1 + lane skew 2, in core cycles")
names = sorted(srams)
for index, name in enumerate(names):
    print(f"S{index} = {plain(name)}")
header = "".join(f"{'core S' + str(index):>8s}" for index in range(len(names)))
print(f"{'lane':4s} {'capture':>7s} {'sync':>4s}{header} {'nominal':>7s} {'late':>4s}  verdict")
for lane in range(LANES):
    if lane not in results:
        print(f"{lane:<4d} {'-':>7s} {'-':>4s}" + "".join(f"{'-':>8s}" for _ in names) + f" {'-':>7s} {'-':>4s}  FAIL")
        continue
    result = results[lane]
    verdict = "PASS" if result["late"] <= LIMIT else "FAIL"
    stages = "".join(f"{result['core'].get(name, '-'):>8}" for name in names)
    print(f"{lane:<4d} {result['capture']:>7d} {result['sync']:>4d}{stages} {result['nominal']:>7d} {result['late']:>4d}  {verdict}")
for lane, result in sorted(results.items()):
    core_stages = max(result["core"].values())
    print(f"lane {lane}: {result['capture']} + {result['sync']} + {MARGIN} (+ {LATE}) + {core_stages} + {SRAM_WRITE} + {LANE_SKEW}"
          f" = {result['nominal']} ({result['late']}) cycles")

# judge the lanes
for lane, result in sorted(results.items()):
    if result["late"] > LIMIT:
        fail(f"lane {lane}: {result['late']} cycles with a late synchronizer, over the limit of {LIMIT}")
figures = {(result["nominal"], result["late"]) for result in results.values()}
if len(figures) > 1:
    fail("lanes differ in latency: " + ", ".join(
        f"lane {lane} {result['nominal']} ({result['late']})" for lane, result in sorted(results.items())))
if figures == {SPECIFIED}:
    print(f"agrees with the specification: {SPECIFIED[0]} cycles, {SPECIFIED[1]} with a late synchronizer")
else:
    print(f"note: the netlist gives {', '.join(f'{n} ({l})' for n, l in sorted(figures))} cycles, "
          f"where the specification states {SPECIFIED[0]}, {SPECIFIED[1]} with a late synchronizer")
finish()
