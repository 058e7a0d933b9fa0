# Outline from the synthesized netlist

import math
import sys

import odb

UTILIZATION = 0.52
ASPECT = 1.3  # width over height, wider east-west
MARGIN_SITES = 21  # die edge to core, across
MARGIN_ROWS = 3  # die edge to core, up

path = sys.argv[-1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area_of(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master:
            return master
    return None


# Sum the cells, counting every flop as its scan twin, one tie cell for each tied pin as the
# floorplan step gives them, and none of the buffers that it removes.
cells = 0
cell_area = 0.0
flops = 0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        macro_area += area_of(master)
        continue
    if name.startswith("sg13g2_buf_"):
        continue
    if name.startswith("sg13g2_tie"):
        loads = sum(1 for iterm in inst.getITerms() if iterm.getNet() for other in iterm.getNet().getITerms()
                    if other.isInputSignal())
        cells += loads
        cell_area += loads * area_of(master)
        continue
    if name.startswith("sg13g2_df"):
        twin = find_master("sg13g2_s" + name[len("sg13g2_"):])
        if twin is None:
            sys.exit(f"no scan twin for {name}")
        master = twin
        flops += 1
    cells += 1
    cell_area += area_of(master)

site = next(lib.findSite("CoreSite") for lib in db.getLibs() if lib.findSite("CoreSite"))
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

core_area = (cell_area + macro_area) / UTILIZATION
height = math.sqrt(core_area / ASPECT)
width = core_area / height
columns = math.ceil(width / site_width)
rows = math.ceil(height / row_height)
core_width = columns * site_width
core_height = rows * row_height
margin_x = MARGIN_SITES * site_width
margin_y = MARGIN_ROWS * row_height

print(f"cells without buffers {cells}, of them flops {flops}")
print(f"cell area with scan flops {cell_area:.0f} um2, SRAM area {macro_area:.0f} um2")
print(f"core {core_width:.2f} x {core_height:.2f} um at {UTILIZATION:.0%}, "
      f"utilization {(cell_area + macro_area) / core_width / core_height:.1%}")
print(f"export DIE_AREA = 0 0 {core_width + 2 * margin_x:.2f} {core_height + 2 * margin_y:.2f}")
print(f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} "
      f"{margin_x + core_width:.2f} {margin_y + core_height:.2f}")
