# Placement picture

import sys

import klayout.lay as lay
import odb

MICRONS_PER_PIXEL = 2.5
BACKGROUND = (24, 24, 28)
CORE = (44, 44, 50)
MACRO = (70, 80, 100)
MACRO_EDGE = (170, 185, 215)
HALO = (95, 95, 110)

# flops coloured by the unit that owns them
UNITS = [
    ("u_axi_front", (70, 130, 230)),
    ("u_tracker", (240, 150, 40)),
    ("u_sched", (230, 60, 60)),
    ("u_refresh", (240, 120, 170)),
    ("u_rd_queue", (90, 190, 90)),
    ("u_wr_queue", (90, 190, 90)),
    ("u_wbuf", (60, 190, 180)),
    ("u_rbuf", (170, 110, 220)),
    ("g_lane", (240, 220, 60)),
    ("u_lane_merge", (200, 200, 90)),
    ("u_cfg", (180, 130, 80)),
    ("u_cam_pipe", (80, 220, 240)),
    ("u_phy_tx", (220, 90, 220)),
]
OTHER = (150, 150, 150)

# pins coloured by interface
PINS = [
    (("cfg_",), (180, 130, 80)),
    (("axi_",), (70, 130, 230)),
    (("lane", "rd_clk"), (240, 220, 60)),
    (("phy_",), (220, 90, 220)),
    (("cam_",), (80, 220, 240)),
]

source, target = sys.argv[-2], sys.argv[-1]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu / MICRONS_PER_PIXEL) + 1
height = int(die.dy() / dbu / MICRONS_PER_PIXEL) + 1


def pixel(x, y):
    return int(x / dbu / MICRONS_PER_PIXEL), height - 1 - int(y / dbu / MICRONS_PER_PIXEL)


def clamp(value):
    return max(0, min(255, int(value)))


# sum cell area and flops of each unit in tiles of 4 by 4 pixels
TILE = 4
columns = width // TILE + 1
rows = height // TILE + 1
area = [[0.0] * columns for _ in range(rows)]
flops = [[{} for _ in range(columns)] for _ in range(rows)]
macros = []
flop_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    column, row = pixel((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    column, row = column // TILE, row // TILE
    area[row][column] += master.getWidth() * master.getHeight() / dbu / dbu
    if master.getName().startswith(("sg13g2_sdf", "sg13g2_df")):
        colour = next((colour for prefix, colour in UNITS if inst.getName().startswith(prefix)), OTHER)
        flops[row][column][colour] = flops[row][column].get(colour, 0) + 1
        flop_count += 1

# paint the die, then each core tile by its density and the unit owning most flops nearby
picture = lay.PixelBuffer(width, height)
picture.fill(0xFF000000 | (BACKGROUND[0] << 16) | (BACKGROUND[1] << 8) | BACKGROUND[2])
core = block.getCoreArea()
x0, y1 = pixel(core.xMin(), core.yMin())
x1, y0 = pixel(core.xMax(), core.yMax())
tile_area = (TILE * MICRONS_PER_PIXEL) ** 2


def paint(column, row, colour):
    if 0 <= column < width and 0 <= row < height:
        picture.set_pixel(column, row, 0xFF000000 | (clamp(colour[0]) << 16) | (clamp(colour[1]) << 8) | clamp(colour[2]))


for row in range(y0, y1 + 1):
    for column in range(x0, x1 + 1):
        tile_row, tile_column = row // TILE, column // TILE
        density = min(1.0, area[tile_row][tile_column] / tile_area)
        nearby = {}
        for r in range(max(0, tile_row - 1), min(rows, tile_row + 2)):
            for c in range(max(0, tile_column - 1), min(columns, tile_column + 2)):
                for colour, count in flops[r][c].items():
                    nearby[colour] = nearby.get(colour, 0) + count
        if density < 0.05:
            paint(column, row, CORE)
        elif nearby:
            colour = max(nearby.items(), key=lambda item: item[1])[0]
            shade = 0.35 + 0.65 * density
            paint(column, row, [channel * shade for channel in colour])
        else:
            level = 60 + 100 * density
            paint(column, row, (level, level, level))

# outline a box, solid or dotted
def outline(box, colour, step=1):
    left, bottom = pixel(box[0], box[1])
    right, top = pixel(box[2], box[3])
    for column in range(left, right + 1, step):
        paint(column, top, colour)
        paint(column, bottom, colour)
    for row in range(top, bottom + 1, step):
        paint(left, row, colour)
        paint(right, row, colour)


# macros with their halos
for inst in macros:
    box = inst.getBBox()
    left, bottom = pixel(box.xMin(), box.yMin())
    right, top = pixel(box.xMax(), box.yMax())
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            paint(column, row, MACRO)
    outline((box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO_EDGE)
    halo = inst.getHalo()
    if halo is not None:
        outline((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(), box.xMax() + halo.xMax(),
                 box.yMax() + halo.yMax()), HALO, 3)

# pins as short ticks at the die edge
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    colour = next((colour for prefixes, colour in PINS if bterm.getName().startswith(prefixes)), (235, 235, 235))
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            column, row = pixel((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            for step in range(-2, 3):
                if row <= 2 or row >= height - 3:
                    paint(column, row + (step if row <= 2 else -step) + (2 if row <= 2 else -2), colour)
                else:
                    paint(column + (step if column <= 2 else -step) + (2 if column <= 2 else -2), row, colour)

picture.write_png(target)
print(f"wrote {target}: {width} x {height} pixels, {len(macros)} macros, {flop_count} flops")
