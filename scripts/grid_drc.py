import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
import seal_fill  # noqa: E402

PLATFORM = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
KIT = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
DECKS = KIT / "libs.tech/klayout/tech/drc"
BANK = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COUNT = "RM_IHPSG13_1P_512x16_c2_bm_bist"
TABLES = "topvia2 topmetal1 topmetal2"
SLIT_RULES = ("tM1mitSlots", "tM2mitSlots")

# TopMetal2 routing as the floorplan sets it up, and the 2 um spacing that the tech LEF gives the router
TRACK_OFFSET = 2.0
TRACK_PITCH = 4.0
WIRE_WIDTH = 2.0
WIRE_SPACE = 2.0


def write_def(odb, out):
    script = f"read_db {odb}\nwrite_def {out}\nset core [[ord::get_db_block] getCoreArea]\n" \
             "puts \"CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]\"\n" \
             "foreach obstruction [[ord::get_db_block] getObstructions] {\n" \
             "  set box [$obstruction getBBox]\n" \
             "  if {[[$box getTechLayer] getName] eq \"TopMetal2\"} {\n" \
             "    puts \"BLOCKAGE [$box xMin] [$box yMin] [$box xMax] [$box yMax]\"\n" \
             "  }\n" \
             "}\n"
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", handle.name],
                                capture_output=True, text=True, check=True)
    core = re.search(r"^CORE (\d+) (\d+) (\d+) (\d+)$", result.stdout, re.M)
    if core is None:
        sys.exit(f"no core area in {odb}")
    blockages = [[int(value) / 1000.0 for value in found]
                 for found in re.findall(r"^BLOCKAGE (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", result.stdout, re.M)]
    return [int(value) / 1000.0 for value in core.groups()], blockages


def stream(def_file, out):
    args = argparse.Namespace(
        def_file=str(def_file), top="rotorua_vdec", lyt=str(PLATFORM / "sg13g2.lyt"),
        map=str(KIT / "libs.tech/klayout/tech/sg13g2.map"),
        lef=[str(PLATFORM / "lef" / name) for name in
             ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef", f"{BANK}.lef")]
        + [str(KIT / f"libs.ref/sg13g2_sram/lef/{COUNT}.lef")],
        gds=[str(PLATFORM / "gds" / name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")],
        allow_empty="RM_IHPSG13_.*")
    seal_fill.stream(args, str(out))


def add_wires(gds, core, blockages):
    """A wire on every TopMetal2 track of the core that keeps the router's spacing from the grid and its blockages."""
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell("rotorua_vdec")

    def um(value):
        return int(round(value / layout.dbu))

    layer = layout.layer(134, 0)
    grid = db.Region(top.begin_shapes_rec(layer))
    for x0, y0, x1, y1 in blockages:
        grid.insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    grid.merge()
    x0, y0, x1, y1 = core
    wires = db.Region()
    y = TRACK_OFFSET
    while y + WIRE_WIDTH / 2 <= y1:
        if y - WIRE_WIDTH / 2 >= y0:
            wires.insert(db.Box(um(x0), um(y - WIRE_WIDTH / 2), um(x1), um(y + WIRE_WIDTH / 2)))
        y += TRACK_PITCH
    wires -= grid.sized(um(WIRE_SPACE))
    wires = wires.with_bbox_min(um(WIRE_WIDTH), None)
    top.shapes(layer).insert(wires)
    layout.write(str(gds))
    print(f"[grid_drc] {wires.count()} TopMetal2 wires beside the grid")


def slit_deck(out):
    """The maximal deck's layer sources and its two top-metal Slt.c rules, run alone."""
    lines = (DECKS / "rule_decks/sg13g2_maximal.drc").read_text().split("\n")
    first = next(index for index, line in enumerate(lines) if line.startswith("Activ = source.polygons"))
    last = next(index for index, line in enumerate(lines) if line.startswith('puts("Number of DRC errors'))
    deck = lines[:first] + [line for line in lines[first:] if re.match(r"^\w+ = source\.polygons\(", line)]
    for name in ("dfpad_all", "Recog_or_dfpad_all", "Recog_or_MIM_or_dfpad_all", "sltc_TM1", "sltc_TM2"):
        found = [line for line in lines if line.startswith(name + " = ")]
        if len(found) != 1:
            sys.exit(f"the kit's maximal deck has no single {name}")
        deck += found
    for rule in SLIT_RULES:
        start = next((index for index, line in enumerate(lines) if line.startswith(f"-> (;{rule}")), None)
        if start is None:
            sys.exit(f"the kit's maximal deck has no {rule} rule")
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("end.()"))
        deck += lines[start:end + 1]
    out.write_text("\n".join(deck + lines[last:]))


def klayout(deck, gds, report, threads, extra=()):
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", "topcell=rotorua_vdec", "-rd", f"threads={threads}", "-rd", "run_mode=flat",
               "-rd", f"log={report.with_suffix('.log')}"]
    for item in extra:
        command += ["-rd", item]
    with open(report.with_suffix(".out"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True)
    if not report.exists():
        sys.exit(f"KLayout wrote no {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/pnr/2_pdn.odb")
    parser.add_argument("--work", default="build/grid_drc")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    core, blockages = write_def(pathlib.Path(args.odb).resolve(), work / "grid.def")
    stream(work / "grid.def", work / "grid.gds")
    add_wires(work / "grid.gds", core, blockages)

    # RULES
    klayout(DECKS / "ihp-sg13g2.drc", work / "grid.gds", work / "tables.lyrdb", args.threads,
            ["no_recommended=false", "no_feol=true", "no_beol=true", "no_offgrid=true", "no_angle=true",
             "no_pin=true", "no_forbidden=true", f"tables={TABLES}"])
    slit_deck(work / "slits.drc")
    klayout(work / "slits.drc", work / "grid.gds", work / "slits.lyrdb", args.threads)

    total = 0
    for name in ("tables.lyrdb", "slits.lyrdb"):
        report = rdb.ReportDatabase()
        report.load(str(work / name))
        for category in report.each_category():
            if category.num_items():
                print(f"[grid_drc] {category.name()}: {category.num_items()} markers")
                total += category.num_items()
    print(f"[grid_drc] {total} markers in {work}")
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
