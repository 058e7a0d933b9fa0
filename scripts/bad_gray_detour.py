# Gray bus detour, a bad input for the Gray report

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lane", type=int, default=1)
parser.add_argument("--pointer", choices=["wr", "rd"], default="wr")
parser.add_argument("--bit", type=int, default=2)
parser.add_argument("--buffers", type=int, default=16)
parser.add_argument("--step", type=float, default=60.0, help="distance between buffers in um")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.source)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# find the synchronizer's first stage
pattern = re.compile(
    rf"^g_lane\\\[{args.lane}\\\]\.u_lane_rx\.u_{args.pointer}_ptr_sync\.sync_stage1\\\[{args.bit}\\\]")
stages = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
if len(stages) != 1:
    print(f"FAIL found {len(stages)} first stages for lane {args.lane} {args.pointer}_gray bit {args.bit}")
    sys.exit(1)
stage = stages[0]
d_pin = stage.findITerm("D")
old_net = d_pin.getNet()
print(f"detouring {old_net.getName()} into {stage.getName()} through {args.buffers} buffers")

# chain buffers north and back
master = db.findMaster("sg13g2_buf_1")
x, y = stage.getLocation()
core = block.getCoreArea()
step = int(args.step * units)
d_pin.disconnect()
net = old_net
for index in range(args.buffers):
    buffer = odb.dbInst_create(block, master, f"gray_detour_buffer_{index}")
    leg = index if index < args.buffers // 2 else args.buffers - 1 - index
    buffer.setLocation(x, min(y + (leg + 1) * step, core.yMax() - step))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"gray_detour_net_{index}")
    buffer.findITerm("X").connect(net)
d_pin.connect(net)

odb.write_db(db, args.target)
print(f"wrote {args.target}")
