# Delay cells on the lane entry paths, a copy that meets the lane relation

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--cells", type=int, default=2, help="delay cells in front of each merge_word bit")
parser.add_argument("--master", default="sg13g2_dlygate4sd3_1")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.source)
block = db.getChip().getBlock()
master = db.findMaster(args.master)
if master is None:
    print(f"FAIL no master {args.master}")
    sys.exit(1)

# Every merge_word bit takes one lane byte, so all 64 bits are entry path ends.
pattern = re.compile(r"^u_lane_merge\.merge_word\\\[(\d+)\\\]")
registers = [inst for inst in block.getInsts() if pattern.match(inst.getName()) and inst.findITerm("CLK")]
if len(registers) != 64:
    print(f"FAIL found {len(registers)} merge_word registers, expected 64")
    sys.exit(1)

# chain the cells in front of each D pin, placed on the register
added = 0
for register in registers:
    d_pin = register.findITerm("D")
    net = d_pin.getNet()
    d_pin.disconnect()
    x, y = register.getLocation()
    for _ in range(args.cells):
        cell = odb.dbInst_create(block, master, f"lane_entry_delay_{added}")
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        cell.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"lane_entry_delay_net_{added}")
        cell.findITerm("X").connect(net)
        added += 1
    d_pin.connect(net)

print(f"added {added} {args.master} in front of {len(registers)} merge_word bits")
odb.write_db(db, args.target)
print(f"wrote {args.target}")
