#!/usr/bin/env python3
"""Stream the routed design to GDS and add the seal ring and the fill in its top cell."""

import argparse
import collections
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

# IHP layer numbers (drawing, pin, filler)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_FILL_SIZE = {"Metal1": 2.0, "Metal2": 2.0, "Metal3": 2.0, "Metal4": 1.6, "Metal5": 1.6}
DENSITY_LAYERS = {
    "Activ": [(1, 0), (1, 20), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
    **{name: [(layer, 0), (layer, 22)] for name, layer in METALS.items()},
    "TopMetal1": [(126, 0), (126, 22)],
    "TopMetal2": [(134, 0), (134, 22)],
}

# Activ squares of 3.4 um on a 5 um pitch, each crossed by one GatPoly bar. The bar overhangs the square by 0.2 um
# on both sides, so it meets the end cap over Activ:filler (GFil.j, 0.18 um), and its long edges stay 0.7 um inside
# the square. A bar that ends inside a square fails GFil.j.
ACTIV_SIZE = 3.4
ACTIV_PITCH = 5.0
GATPOLY_END_CAP = 0.2
GATPOLY_WIDTH = 2.0
# Fill keeps clear of every placed cell, whose device layers may reach its edge: the largest filler spacing rule
# (GatPoly:filler to Activ, Cont, GatPoly and NWell, 1.1 um) plus margin.
CELL_CLEARANCE = 1.5
# The seal ring draws Activ and GatPoly up to its inner edge.
SEAL_CLEARANCE = 2.0

# Metal1 to Metal5 fill is whole squares on a 2.5 um pitch wherever they fit, so it reaches between routes where the
# kit's 3.5 um squares do not. Metal4 and Metal5 carry the power grid, so their squares are smaller to keep the global
# density under 60 %. Cut pieces of squares failed the filler width (MxFil.a1) although a width check passed them.
# The SRAMs' views carry empty bit cells, so Metal1 to Metal4 fill keeps off the macros, whose real layout uses them.
METAL_FILL_PITCH = 2.5
METAL_FILL_SPACE = 0.42
METAL_FILL_WIDTH = 1.0
MACRO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")
# Between the routes of the core the squares above fit too seldom: Metal2 and Metal3 stayed at 22.6 % and 24.9 % in
# the 800 um windows over the middle of the core (limit 25 %). These layers get 1.0 um squares (the filler's minimum
# width) in what is left, on a 1.42 um pitch laid three times with a diagonal shift of a third of the pitch.
# Metal5 over the middle columns, where it carries the crossing routes, was at 22.8 % in run D's worst window
# (12.3 % routes, 10.5 % squares, at x 800 to 1,600 um and y 1,600 to 2,400 um), so it gets them too.
FINE_METALS = ("Metal2", "Metal3", "Metal5")
FINE_SIZE = 1.0
FINE_PITCH = 1.42
FINE_SHIFTS = (0.0, 0.475, 0.945)
GRID = 0.005
TILE = 250.0
STARTED = time.time()


def log(message):
    print(f"[seal_fill {time.time() - STARTED:5.0f} s] {message}", flush=True)


def stream(args, out):
    """The DEF with its cells' GDS, as def2stream does it, with absolute LEF paths."""
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # Cells come from the kit's GDS, so the LEF views read with the DEF are emptied first. Via cells stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and cell.name != args.top and not (allowed and allowed.match(cell.name))]
    if empty:
        sys.exit(f"cells without layout: {', '.join(sorted(empty)[:10])}")
    orphans = [cell.name for cell in result.top_cells() if cell.name != args.top]
    if orphans:
        sys.exit(f"cells outside the top cell: {', '.join(orphans[:10])}")
    result.write(out)
    log(f"streamed {args.def_file} to {out}")


def kit_script(args, script, rd, inputs=()):
    env = dict(os.environ)
    env["PDK"] = "ihp-sg13g2"
    env["KLAYOUT_PATH"] = str(pathlib.Path(env["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout")
    command = [args.klayout, "-n", "sg13g2", "-zz", "-r", str(script)]
    for key, value in rd.items():
        command += ["-rd", key if value is None else f"{key}={value}"]
    command += list(inputs)
    log(" ".join(command))
    subprocess.run(command, env=env, check=True)
    log(f"{script.name} done")


def chip_tiles(layout, box, threads):
    """A tiling processor whose tile edges fall into the gaps of the metal fill grid."""
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    gap = (METAL_FILL_PITCH - max(METAL_FILL_SIZE.values())) / 2.0
    processor.tile_origin(box.left * layout.dbu - gap, box.bottom * layout.dbu - gap)
    processor.tiles(int(box.width() * layout.dbu / TILE) + 1, int(box.height() * layout.dbu / TILE) + 1)
    return processor


def on_grid(box, dbu):
    """The box with its lower left corner moved up to the manufacturing grid."""
    step = int(round(GRID / dbu))
    left = -(-box.left // step) * step
    bottom = -(-box.bottom // step) * step
    return db.Box(left, bottom, box.right, box.top)


def metal_fill(layout, top, inside, macros, threads):
    """Metal1 to Metal5 fill in the free area, 0.42 um from drawn metal."""
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    # LATTICES
    # Each lattice is one array instance in a layout of its own, so a tile reads only its own squares and the
    # squares never pass through Python.
    box = on_grid(inside.bbox(), dbu)
    squares = db.Layout()
    squares.dbu = dbu
    square_layer = squares.layer(1, 0)
    lattices = {}

    def lattice(size, pitch, shift=0):
        if (size, pitch, shift) not in lattices:
            square = squares.create_cell(f"square_{len(lattices)}")
            square.shapes(square_layer).insert(db.Box(0, 0, size, size))
            array = squares.create_cell(f"lattice_{len(lattices)}")
            columns = -(-(box.width() - shift) // pitch)
            rows = -(-(box.height() - shift) // pitch)
            array.insert(db.CellInstArray(square.cell_index(), db.Trans(box.left + shift, box.bottom + shift),
                                          db.Vector(pitch, 0), db.Vector(0, pitch), columns, rows))
            lattices[size, pitch, shift] = array.cell_index()
        return lattices[size, pitch, shift]

    # SRAM INTERIOR
    # Metal1 to Metal4 fill keeps off the macros, so their shapes deeper than twice the spacing inside the outline
    # cannot reach it. They are left unread, because they are over 90 % of the shapes on Metal1 to Metal3.
    reach = db.Region(top.bbox()) - macros.sized(-um(2 * METAL_FILL_SPACE))

    for name, number in METALS.items():
        shifts = FINE_SHIFTS if name in FINE_METALS else ()
        fill = db.Region()
        processor = chip_tiles(layout, box, threads)
        processor.tile_border(2 * METAL_FILL_SPACE, 2 * METAL_FILL_SPACE)
        # The processor keeps no reference to its inputs, so each is held here for its run.
        area = inside - macros if name in MACRO_METALS else inside
        processor.input("inside", area)
        processor.input("grid", squares, lattice(um(METAL_FILL_SIZE[name]), um(METAL_FILL_PITCH)), square_layer)
        for index, shift in enumerate(shifts):
            processor.input(f"fine{index}", squares, lattice(um(FINE_SIZE), um(FINE_PITCH), um(shift)), square_layer)
        for purpose, datatype in (("drawn", 0), ("pin", 2)):
            if name in MACRO_METALS:
                shapes = db.RecursiveShapeIterator(layout, top, layout.layer(number, datatype), reach, False)
            else:
                shapes = top.begin_shapes_rec(layout.layer(number, datatype))
            processor.input(purpose, shapes)
        processor.var("space", um(METAL_FILL_SPACE))
        processor.var("width", um(METAL_FILL_WIDTH))
        processor.var("square", um(METAL_FILL_SIZE[name]) ** 2)
        processor.var("fine", um(FINE_SIZE) ** 2)
        processor.output("fill", fill)
        # A square is kept where it comes out of the clip with its whole area. Region.inside gives the same squares
        # but copies the free area, a polygon with thousands of holes, for every square it tests, and that took most
        # of the fill's time.
        script = """
            var free = (inside & _tile) - (drawn + pin).sized(space);
            var pieces = (grid & free).with_area(square, square + 1, false);
            var bad = pieces.width_check(width).polygons + pieces.space_check(space).polygons;
            pieces = pieces.not_interacting(bad);
        """
        # The fine lattices do not line up with the tiles, so each tile keeps them half a spacing inside its edge.
        if shifts:
            script += "var rest = (free & _tile.sized(-space / 2)) - pieces.sized(space);"
        for index in range(len(shifts)):
            script += f"""
            var extra = (fine{index} & rest).with_area(fine, fine + 1, false);
            extra = extra.not_interacting(extra.space_check(space).polygons);
            pieces = pieces + extra;
            rest = rest - extra.sized(space);
            """
        processor.queue(script + "_output(fill, pieces);")
        processor.execute(f"{name} fill")
        top.shapes(layout.layer(number, 22)).insert(fill)
        log(f"{name} fill: {fill.count()} pieces")


def feol_fill(layout, top, inside, placed):
    """Activ and GatPoly filler outside every placed cell and inside the seal ring."""
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in placed:
            cells.insert(instance.bbox())
    cells.merge()
    area = inside.sized(-um(SEAL_CLEARANCE)) - cells.sized(um(CELL_CLEARANCE))
    area.merge()

    # Each unit is the square with its bar's overhang, so a square is kept only with its whole bar, which is where
    # the unit comes out of the clip with its whole area.
    box = on_grid(area.bbox(), dbu)
    size, pitch, cap = um(ACTIV_SIZE), um(ACTIV_PITCH), um(GATPOLY_END_CAP)
    units = db.Region()
    for y in range(box.bottom, box.top, pitch):
        for x in range(box.left, box.right, pitch):
            units.insert(db.Box(x - cap, y, x + size + cap, y + size))
    whole = (size + 2 * cap) * size
    units = (units & area).with_area(whole, whole + 1, False)
    activ = units.sized(-cap, 0, 2)
    gatpoly = units.sized(0, -(size - um(GATPOLY_WIDTH)) // 2, 2)

    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(gatpoly)
    log(f"FEOL fill: {activ.count()} Activ squares, {gatpoly.count()} GatPoly bars")


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.value += area


def densities(layout, top, masters, threads):
    """Global densities over the chip area that the kit's density deck takes (prBoundary, else the die)."""
    chip = db.Region(top.begin_shapes_rec(layout.layer(189, 0)))
    if chip.is_empty():
        chip = db.Region(top.begin_shapes_rec(layout.layer(39, 4)))
    chip.merge()

    # SRAMS
    # The SRAMs hold most of the shapes, nearly all of them in arrays. Each master is measured once in deep mode and
    # the rest of the chip in tiles. Where the rest lies over an SRAM, its overlap with the SRAM's shapes is taken
    # off. This needs the SRAMs apart and inside the chip area.
    instances = [instance for instance in top.each_inst() if instance.cell.name in masters]
    outlines = db.Region([instance.bbox() for instance in instances])
    if outlines.merged().area() != sum(instance.bbox().area() for instance in instances) or \
            not (outlines - chip).is_empty():
        sys.exit("SRAMs overlap or reach outside the chip area")
    counts = collections.Counter(instance.cell.name for instance in instances)
    indexes = [layout.cell(master).cell_index() for master in counts]
    store = db.DeepShapeStore()

    # An iterator on several layers with cells left out repeats the top cell's shapes for each instance it skips,
    # so each iterator takes one layer.
    def shapes(layer, region, in_srams=False):
        iterator = db.RecursiveShapeIterator(layout, top, layer, region, False)
        if in_srams:
            iterator.unselect_cells([top.cell_index()])
            iterator.select_cells(indexes)
        else:
            iterator.unselect_cells(indexes)
        return iterator

    # All layers go through one run, so the threads stay busy to its end.
    processor = chip_tiles(layout, chip.bbox(), threads)
    processor.input("chip", chip)
    processor.input("srams", outlines)
    totals = {}
    overs = {}
    for name, layers in DENSITY_LAYERS.items():
        layers = [layout.layer(number, datatype) for number, datatype in layers]
        totals[name] = Total()
        for master, count in counts.items():
            content = db.Region()
            for layer in layers:
                content += db.Region(layout.cell(master).begin_shapes_rec(layer), store)
            totals[name].value += count * content.area()

        names = []
        for layer in layers:
            names.append(f"layer{layer}")
            processor.input(names[-1], shapes(layer, chip))
        processor.output(name, totals[name])
        script = f"var rest = ({' + '.join(names)}) & (chip & _tile); _output({name}, rest.area);"
        if totals[name].value > 0:
            overs[name] = (layers, db.Region())
            processor.output(f"{name}_over", overs[name][1])
            script += f"_output({name}_over, rest & srams);"
        processor.queue(script)
    processor.execute("densities")

    for name, (layers, over) in overs.items():
        if not over.is_empty():
            sram_shapes = db.Region()
            for layer in layers:
                sram_shapes += db.Region(shapes(layer, over, True))
            totals[name].value -= (sram_shapes & over).area()
    for name, total in totals.items():
        log(f"density {name:10s} {100.0 * total.value / chip.area():5.1f} %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--macro", nargs="+", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    scripts = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/scripts"

    streamed = work / "1_stream.gds"
    stream(args, str(streamed))
    layout = db.Layout()
    layout.read(str(streamed))
    placed = {instance.cell.name for instance in layout.cell(args.top).each_inst()
              if not instance.cell.name.startswith("VIA_")}

    # SEAL RING
    # The kit's ring fills the die from its edge; it is added to the top cell. Its PCell takes the die's height as
    # its width.
    sealed = work / "2_seal.gds"
    kit_script(args, scripts / "sealring.py", {"width": args.die[1], "height": args.die[0],
                                                "input": streamed, "output": sealed})

    # TOPMETAL FILL
    # The kit's filler draws the TopMetal1 and TopMetal2 fill. Its Metal1 to Metal5 fill leaves the routed core
    # under the window coverage of 25 %, and its Activ and GatPoly step does not end on a die of this size, so
    # that fill is drawn below instead.
    top_metal = work / "3_top_metal_fill.gds"
    kit_script(args, scripts / "filler.py", {"output_file": top_metal, "no_activ": None, "no_metal": None},
               [str(sealed)])

    # METAL AND FEOL FILL
    layout = db.Layout()
    layout.read(str(top_metal))
    top = layout.cell(args.top)
    inside = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).holes().merged()
    if inside.is_empty():
        sys.exit("no seal ring found: the fill goes inside it")
    macros = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in args.macro:
            macros.insert(instance.bbox())
    if macros.count() == 0:
        sys.exit("no macro found: Metal1 to Metal4 fill must keep off the SRAMs")
    metal_fill(layout, top, inside, macros, args.threads)
    feol_fill(layout, top, inside, placed)
    layout.write(args.out)
    log(f"wrote {args.out}")

    densities(layout, top, args.macro, args.threads)
    log(f"done on {args.threads} threads")


if __name__ == "__main__":
    main()
