import struct
import sys
import zlib

import odb

odb_file, png_file = sys.argv[1], sys.argv[2]
height_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
overlay = sys.argv[4] if len(sys.argv) > 4 else ""
clock_overlay = overlay == "clock"
spare_overlay = overlay == "spares"

db = odb.dbDatabase.create()
db = odb.read_db(db, odb_file)
block = db.getChip().getBlock()
die = block.getDieArea()
scale = height_px / die.dy()
width_px = int(die.dx() * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width_px) for _ in range(height_px)]

# COLOURS
DIE = (232, 232, 232)
CORE = (250, 250, 250)
IO_CELL = (150, 160, 175)
IO_SPACER = (120, 120, 120)
BOND = (200, 170, 60)
MACRO = (70, 80, 100)
PIN_EDGE = (240, 130, 20)
SOFT = (255, 235, 150)
OTHER_CELL = (150, 150, 150)
SUPPLY_PADS = {"sg13g2_IOPadVdd": (210, 40, 40), "sg13g2_IOPadVss": (40, 80, 210),
               "sg13g2_IOPadIOVdd": (240, 150, 120), "sg13g2_IOPadIOVss": (120, 170, 240)}
UNITS = [("u_in_fifo", (0, 150, 140)), ("u_parser", (30, 110, 200)), ("u_bpc", (150, 60, 200)),
         ("u_unpack", (200, 60, 140)), ("u_pbuf", (40, 160, 60)), ("u_lift", (230, 120, 0)),
         ("u_out", (200, 30, 30)), ("u_spi", (120, 90, 40))]
RAILS = {"VDD": (220, 60, 60), "VSS": (60, 90, 220)}
CLOCK_BUFFER = (0, 0, 0)
CLOCK_GATE = (255, 0, 255)
TRUNK = (255, 0, 0)
SPARE = (0, 170, 0)


def fill(box, colour, alpha=1.0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width_px, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
    y0 = max(0, int((die.yMax() - box.yMax()) * scale))
    y1 = min(height_px, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
    if alpha >= 1.0:
        span = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            pixels[y][3 * x0:3 * x1] = span
        return
    for y in range(y0, y1):
        row = pixels[y]
        for i in range(3 * x0, 3 * x1):
            row[i] = int(row[i] * (1 - alpha) + colour[i % 3] * alpha)


def edge(box, side, colour):
    thickness = 2 / scale
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if side == "S":
        y1 = y0 + thickness
    elif side == "N":
        y0 = y1 - thickness
    elif side == "W":
        x1 = x0 + thickness
    else:
        x0 = x1 - thickness
    fill(odb.Rect(int(x0), int(y0), int(x1), int(y1)), colour)


def pin_edge(inst):
    """Edge of the placed instance along which its signal pins lie."""
    box = inst.getBBox()
    pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    if not pins:
        return None
    near = 1000
    if all(p.yMin() - box.yMin() < near for p in pins):
        return "S"
    if all(box.yMax() - p.yMax() < near for p in pins):
        return "N"
    if all(p.xMin() - box.xMin() < near for p in pins):
        return "W"
    if all(box.xMax() - p.xMax() < near for p in pins):
        return "E"
    return None


# FLOORPLAN
fill(die, DIE)
fill(block.getCoreArea(), CORE)
for blockage in block.getBlockages():
    if blockage.isSoft():
        fill(blockage.getBBox(), SOFT)

# CELLS
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    box = inst.getBBox()
    kind = master.getType()
    if master.isBlock():
        macros.append(inst)
    elif kind == "COVER":
        fill(box, BOND)
    elif master.getName() in SUPPLY_PADS:
        fill(box, SUPPLY_PADS[master.getName()])
    elif kind.startswith("PAD"):
        fill(box, IO_SPACER if kind in ("PAD_SPACER",) or "Corner" in master.getName() else IO_CELL)
    elif inst.isPlaced():
        colour = OTHER_CELL
        for unit, unit_colour in UNITS:
            if unit in name:
                colour = unit_colour
                break
        fill(box, colour)

for inst in macros:
    fill(inst.getBBox(), MACRO)
    side = pin_edge(inst)
    if side:
        edge(inst.getBBox(), side, PIN_EDGE)

# POWER GRID
for net in block.getNets():
    if net.getName() not in RAILS:
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            layer = wire.getTechLayer().getName()
            if layer in ("TopMetal1", "TopMetal2"):
                fill(wire, RAILS[net.getName()], 0.3)

# CLOCK TREE
# Clock buffers, delay cells and gates are drawn as squares of a few pixels, the trunk's larger, over the rest.
def mark(inst, colour, size):
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    half = int(size / scale / 2)
    fill(odb.Rect(x - half, y - half, x + half, y + half), colour)


if clock_overlay:
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().getName().startswith("sg13g2_slgcp"):
            mark(inst, CLOCK_GATE, 4)
        elif name.startswith(("clkbuf_trunk", "clkbuf_relay", "clkbuf_stop", "clkbuf_tap")):
            mark(inst, TRUNK, 9)
        elif name.startswith("clkbuf"):
            mark(inst, CLOCK_BUFFER, 3)

# SPARE ISLANDS
# Each island is a square on the centre of its cells with a frame around it, drawn over the rest.
def frame(x, y, size, colour):
    half = int(size / scale / 2)
    width = int(2 / scale)
    for box in ((x - half, y - half, x + half, y - half + width), (x - half, y + half - width, x + half, y + half),
                (x - half, y - half, x - half + width, y + half), (x + half - width, y - half, x + half, y + half)):
        fill(odb.Rect(*box), colour)


if spare_overlay:
    islands = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name.startswith("spare_"):
            islands.setdefault(name.split("_")[1], []).append(inst)
    for cells in islands.values():
        boxes = [cell.getBBox() for cell in cells]
        x = sum((box.xMin() + box.xMax()) // 2 for box in boxes) // len(boxes)
        y = sum((box.yMin() + box.yMax()) // 2 for box in boxes) // len(boxes)
        half = int(4 / scale)
        fill(odb.Rect(x - half, y - half, x + half, y + half), SPARE)
        frame(x, y, 24, SPARE)
    print(f"spare islands marked: {len(islands)}")

# PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)
header = struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(png_file, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"picture {png_file}: {width_px} x {height_px} px, {1 / scale / 1000:.2f} um per pixel")
