#!/usr/bin/env python3
"""Stream the routed design to GDS and add the seal ring and the fill in its top cell."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

# IHP layer numbers (drawing, filler)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
DENSITY_LAYERS = {
    "Activ": [(1, 0), (1, 22)],
    "GatPoly": [(5, 0), (5, 22)],
}

# The kit's filler patterns: Activ squares of 3.4 um on a 5 um pitch, GatPoly bars of 5 x 1.4 um.
ACTIV_SIZE = 3.4
ACTIV_PITCH = 5.0
GATPOLY_SIZE = (5.0, 1.4)
GATPOLY_PITCH = (10.0, 2.5)
# Fill keeps clear of every placed cell, whose device layers may reach its edge: the largest filler spacing rule
# (GatPoly:filler to Activ, Cont, GatPoly and NWell, 1.1 um) plus margin.
CELL_CLEARANCE = 1.5
# The seal ring draws Activ and GatPoly up to its inner edge.
SEAL_CLEARANCE = 2.0
# GatPoly:filler may cross Activ:filler, as the kit's own fill does: the rules space it from drawn Activ only.


def log(message):
    print(f"[seal_fill] {message}", flush=True)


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


def feol_fill(path, top_name, placed, out):
    """Activ and GatPoly filler in tiles, outside every placed cell and inside the seal ring."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    dbu = layout.dbu

    def um(value):
        return int(round(value / dbu))

    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    inside = seal.holes().merged()
    if inside.is_empty():
        sys.exit("no seal ring found: the FEOL fill goes inside it")

    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in placed:
            cells.insert(instance.bbox())
    cells.merge()
    area = inside.sized(-um(SEAL_CLEARANCE)) - cells.sized(um(CELL_CLEARANCE))
    area.merge()

    box = area.bbox()
    activ = db.Region()
    gatpoly = db.Region()
    size = um(ACTIV_SIZE)
    pitch = um(ACTIV_PITCH)
    bar_w, bar_h = um(GATPOLY_SIZE[0]), um(GATPOLY_SIZE[1])
    for y in range(box.bottom, box.top, pitch):
        row = db.Region()
        for x in range(box.left, box.right, pitch):
            row.insert(db.Box(x, y, x + size, y + size))
        activ += row.inside(area)
    activ.merge()

    step_x, step_y = um(GATPOLY_PITCH[0]), um(GATPOLY_PITCH[1])
    for y in range(box.bottom, box.top, step_y):
        row = db.Region()
        for x in range(box.left, box.right, step_x):
            row.insert(db.Box(x, y, x + bar_w, y + bar_h))
        gatpoly += row.inside(area)

    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(gatpoly)
    log(f"FEOL fill: {activ.count()} Activ squares, {gatpoly.count()} GatPoly bars")
    layout.write(out)


def densities(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    chip = seal.holes().merged()
    chip_area = chip.area()
    for name, layers in DENSITY_LAYERS.items():
        region = db.Region()
        for layer in layers:
            index = layout.find_layer(*layer)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        covered = (region.merged() & chip).area()
        log(f"density {name:10s} {100.0 * covered / chip_area:5.1f} %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    scripts = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/scripts"
    started = time.time()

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

    # METAL FILL
    # The kit's filler fills Metal1 to TopMetal2 inside the seal ring. Its Activ and GatPoly step does not end on a
    # die of this size, so that fill is drawn here in tiles instead.
    metal = work / "3_metal_fill.gds"
    kit_script(args, scripts / "filler.py", {"output_file": metal, "no_activ": None}, [str(sealed)])

    feol_fill(str(metal), args.top, placed, args.out)
    densities(args.out, args.top)
    log(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
