"""Space beside wide TopMetal2 lines (the kit's TM2.bR), on a GDS of the chip or of its power grid.

The kit's rule: TopMetal2 lines wider than 5.0 um need 5.0 um of space beside them where the parallel run is more
than 50.0 um. Two 10 um ring segments 3 um apart over 1,664 um passed sign-off's drc check (run M) and the kit's
topmetal2 table with its recommended rules (scripts/grid_drc.py), so this script stands in for the rule and reports
every pair it finds, wide or not on the other side:

- TopMetal2 (134/0) of the top cell, flat and merged;
- the wide part: the metal that survives shrinking by 2.5 um and growing back, as the kit's deck derives it;
- every space or notch under 5.0 um with a projection of more than 50.0 um, kept where one of its edges lies on the
  wide part's outline.

Exit 0 with no marker, 1 with any marker, 2 when the layout or the layer can't be read. With --odb, the power grid
of a placed database is streamed first, as scripts/grid_drc.py does, with the pad cells' layouts.
"""
import argparse
import pathlib
import sys

import klayout.db as db

TOP = "rotorua_vdec"
TOPMETAL2 = (134, 0)
WIDE = 5.0          # um: lines wider than this are wide
SPACE = 5.0         # um: the space that they need
RUN = 50.0          # um: over a parallel run longer than this


def markers(gds, top_name):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(top_name)
    if top is None:
        sys.stderr.write(f"tm2_wide_space: no cell {top_name} in {gds}\n")
        sys.exit(2)
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        sys.stderr.write(f"tm2_wide_space: no TopMetal2 layer {TOPMETAL2} in {gds}\n")
        sys.exit(2)

    def dbu(value):
        return int(round(value / layout.dbu))

    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.stderr.write(f"tm2_wide_space: no TopMetal2 shapes in {gds}\n")
        sys.exit(2)
    wide = metal.sized(-dbu(WIDE / 2)).sized(dbu(WIDE / 2)) & metal
    outline = wide.edges()
    pairs = metal.space_check(dbu(SPACE), False, db.Metrics.Euclidian, None, dbu(RUN) + 1, None)
    found = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            if not (db.Edges([edge]) & outline).is_empty():
                found.append(pair)
                break
    return layout, metal, wide, found


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="a GDS of the chip")
    source.add_argument("--odb", help="a database whose power grid is streamed and checked")
    parser.add_argument("--work", default="build/tm2_wide_space", help="folder for the streamed grid (--odb)")
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    if args.odb:
        sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
        import grid_drc  # noqa: E402
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        grid_drc.write_def(pathlib.Path(args.odb).resolve(), work / "grid.def")
        grid_drc.stream(work / "grid.def", work / "grid.gds")
        gds = work / "grid.gds"
    else:
        gds = pathlib.Path(args.gds)
    if not gds.is_file():
        sys.stderr.write(f"tm2_wide_space: no file {gds}\n")
        sys.exit(2)

    layout, metal, wide, found = markers(gds, args.top)
    print(f"[tm2_wide_space] {gds}: {metal.count()} TopMetal2 polygons, {wide.count()} wide parts "
          f"({wide.area() * layout.dbu ** 2:.0f} um2)")
    for pair in found:
        box = pair.bbox().to_dtype(layout.dbu)
        print(f"[tm2_wide_space] TM2.bR space {pair.distance() * layout.dbu:.2f} um over "
              f"{box.width():.2f} x {box.height():.2f} um, centre ({box.center().x:.2f}, {box.center().y:.2f})")
    print(f"[tm2_wide_space] {len(found)} markers")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
