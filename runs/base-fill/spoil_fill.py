import sys

import klayout.db as db

# Takes one Activ fill square out of the top cell and moves one GatPoly fill bar 1 um to the right, so the copy's
# base layers differ from the original's in exactly these two places.
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("rotorua_vdec")

activ = top.shapes(layout.layer(1, 22))
square = next(iter(activ.each()))
print(f"removed Activ fill {square.dbox}")
activ.erase(square)

gatpoly = top.shapes(layout.layer(5, 22))
bar = list(gatpoly.each())[-1]
print(f"moved GatPoly fill {bar.dbox}")
gatpoly.transform(bar, db.DTrans(1.0, 0.0))

layout.write(sys.argv[2])
