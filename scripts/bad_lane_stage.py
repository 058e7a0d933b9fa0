# Extra lane register stage, a bad input for the lane latency check

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lane", type=int, default=2)
parser.add_argument("--where", choices=["sync", "input"], default="sync",
                    help="after the write pointer synchronizer, or at the lane's input ports")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.source)
block = db.getChip().getBlock()
master = db.findMaster("sg13g2_sdfrbpq_1")
added = 0


# Put a flop between a net and all of its loads, clocked and reset like a neighbour.
def insert_register(net, neighbour):
    global added
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    register = odb.dbInst_create(block, master, f"lane_extra_stage_{added}")
    register.setLocation(*neighbour.getLocation())
    register.setPlacementStatus("PLACED")
    for pin in ("CLK", "RESET_B", "SCE"):
        register.findITerm(pin).connect(neighbour.findITerm(pin).getNet())
    output = odb.dbNet_create(block, f"lane_extra_stage_net_{added}")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(output)
    register.findITerm("D").connect(net)
    register.findITerm("SCD").connect(net)
    register.findITerm("Q").connect(output)
    added += 1


lane = rf"g_lane\\\[{args.lane}\\\]\.u_lane_rx\."
if args.where == "sync":
    # lengthen every bit of the write pointer synchronizer by one stage
    pattern = re.compile(lane + r"u_wr_ptr_sync\.q\\\[\d\\\]")
    for inst in [inst for inst in block.getInsts() if pattern.match(inst.getName())]:
        insert_register(inst.findITerm("Q").getNet(), inst)
else:
    # register the data and valid pins, on the clock of the lane's write pointer
    pattern = re.compile(lane + r"wr_gray\\\[0\\\]")
    neighbours = [inst for inst in block.getInsts() if pattern.match(inst.getName())]
    port = re.compile(rf"lane{args.lane}_(data\[\d+\]|valid)")
    for bterm in block.getBTerms():
        if port.fullmatch(bterm.getName()) and neighbours:
            insert_register(bterm.getNet(), neighbours[0])

if added == 0:
    print(f"FAIL nothing to change on lane {args.lane} at {args.where}")
    sys.exit(1)
print(f"added {added} registers on lane {args.lane} at {args.where}")
odb.write_db(db, args.target)
print(f"wrote {args.target}")
