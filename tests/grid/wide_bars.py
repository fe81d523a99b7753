"""Bad input of the TopMetal2 wide-space check: the streamed power grid with two 100 um TopMetal2 bars 3 um above
the inner south ring, one 10 um wide (wide beside wide) and one 2 um wide (a signal wire beside a wide line).
Usage: wide_bars.py GRID_GDS OUT_GDS"""
import sys

import klayout.db as db

source, out = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("rotorua_vdec")
layer = layout.layer(134, 0)
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()

# the inner south ring: the highest 10 um TopMetal2 piece on a 1 um strip up the middle of the die's lower half
die = top.bbox()
middle = die.center().x
strip = db.Region(db.Box(middle, die.bottom, middle + int(1.0 / layout.dbu), die.center().y))
rings = [polygon.bbox() for polygon in (metal & strip).each() if polygon.bbox().height() == int(10.0 / layout.dbu)]
if not rings:
    sys.exit(f"wide_bars: no 10 um TopMetal2 ring across the middle of {source}")
ring = max(rings, key=lambda box: box.bottom)
gap = int(3.0 / layout.dbu)
length = int(100.0 / layout.dbu)
for left, width in ((middle - 2 * length, 10.0), (middle + length, 2.0)):
    bottom = ring.top + gap
    top.shapes(layer).insert(db.Box(left, bottom, left + length, bottom + int(width / layout.dbu)))
layout.write(out)
print(f"wide_bars: bars at y = {(ring.top + gap) * layout.dbu:.2f} um above the ring at {ring.top * layout.dbu:.2f} um")
