# Seeded reset fault for the four-state check

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--port", default="axi_bvalid", help="output driven straight from the flop to break")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# find the flop that drives the port
cell = re.compile(r"(sg13g2_s?df\w+\s+(\\\S+|\w+)\s*\((?:[^;]*?))\.Q\(" + re.escape(args.port) + r"\)([^;]*?\);)", re.S)
matches = list(cell.finditer(text))
if len(matches) != 1:
    print(f"FAIL reset_xcheck_fault: {len(matches)} flops drive {args.port} from Q")
    sys.exit(1)
match = matches[0]
block = match.group(0)
broken, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", block)
if count != 1:
    print(f"FAIL reset_xcheck_fault: {match.group(2)} has no RESET_B pin")
    sys.exit(1)

# tie its reset inactive
with open(args.out, "w") as handle:
    handle.write(text[:match.start()] + broken + text[match.end():])
print(f"reset_xcheck_fault: RESET_B of {match.group(2)} tied to 1'b1 in {args.out}")
