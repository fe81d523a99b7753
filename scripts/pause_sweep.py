#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = "scripts/pause_sweep.py"
LINE_CLOCKS = 2200

# Case, frame, label and the precincts held back. The pause case comes from model/make_cases.py --case pause.
CONDITIONS = [
    ("pause", 0, "10 lines, every code group of count 1", (1, 2, 3, 4)),
    ("pause", 1, "10 lines, workload content", (1, 2, 3, 4)),
    ("pause", 2, "32 lines, every code group of count 1", (1, 2, 3, 8, 15)),
    ("workload", 0, "32 lines, workload content", (1, 2, 3, 8, 15)),
]
TABLE_PAUSES = (1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 5.0)
RANGE_CONDITIONS = ((2, "pause", 2), (3, "workload", 0))  # index in CONDITIONS, case, frame; precinct 3

RESULT = re.compile(r"^pause: .* latency ([0-9.]+) lines \(([0-9.]+) video clocks\), black lines(.*)$", re.M)


# BUILD
def build(work, jobs):
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    design = json.loads((REPOSITORY / "design.json").read_text())
    sources = [REPOSITORY / "tb" / "kit_cells.sv", REPOSITORY / "tb" / "sg13g2_slgcp_1.v"]
    sources += [kit / "sg13g2_sram" / "verilog" / f"{name}.v" for name in design["macros"]]
    sources += [kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    sources += [REPOSITORY / name for name in design["files"]]
    sources += [REPOSITORY / name for name in design["bench"]["files"]]
    watched = sources + sorted((REPOSITORY / "tb").glob("rotorua_vdec_tb_*.svh"))

    binary = work / "obj" / "bench"
    if binary.exists() and all(path.stat().st_mtime < binary.stat().st_mtime for path in watched):
        return binary
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--x-initial", "unique",
               "--x-assign", "unique", "--cc", "--main", "--exe", "--build", "-j", str(jobs), "--output-split", "5000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(work / "obj"), "--prefix", "Vbench",
               "--top-module", design["bench"]["top"], "-o", "bench",
               f"-I{REPOSITORY / 'tb'}", f"-I{REPOSITORY / 'rtl'}"] + [str(path) for path in sources]
    with open(work / "build.log", "w") as log:
        subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, check=True)
    return binary


def make_cases(work):
    cases = work / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "make_cases.py"), "--case", "pause", "--out",
                    str(cases)], check=True, stdout=subprocess.DEVNULL)
    for suffix in ("stream.hex", "lines.hex", "info"):
        link = cases / f"workload.{suffix}"
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(REPOSITORY / "tests" / "cases" / f"workload.{suffix}")


# RUNS
class Bench:
    def __init__(self, binary, work, jobs, seed):
        self.binary = binary
        self.work = work
        self.seed = seed
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
        self.runs = 0

    def run(self, case, frame, precinct, pause, lead):
        command = [str(self.binary), "+test=pause", f"+seed={self.seed}", f"+case={case}", f"+frame={frame}",
                   f"+precinct={precinct}", f"+pause_lines={pause:.4f}", f"+lead_clocks={lead}"]
        output = subprocess.run(command, cwd=self.work, capture_output=True, text=True).stdout
        self.runs += 1
        match = RESULT.search(output)
        if not match or "BENCH PASS" not in output:
            raise RuntimeError(f"{' '.join(command)} did not pass:\n{output[-2000:]}")
        return float(match.group(1)), float(match.group(2)), [int(line) for line in match.group(3).split()]

    def many(self, jobs):
        return list(self.pool.map(lambda job: self.run(*job), jobs))


# The frame's start is placed a number of video clocks ahead of an EAV at the pins. The latency rises with the lead
# until the announcement falls before the raster's line boundary, where it drops by a line, so the smallest latency
# lies just past the drop.
def smallest_latency(bench, case, frame, leads):
    results = bench.many([(case, frame, -1, 0.0, lead) for lead in leads])
    latency, clocks, black = min(results)
    lead = leads[results.index((latency, clocks, black))]
    if lead in (leads[0], leads[-1]):
        raise RuntimeError(f"seed {bench.seed}: smallest latency at the end of the lead range ({lead} clocks)")
    return lead, latency, clocks


# Longest pause with no black line, narrowed with one run per worker in each round.
def threshold(bench, case, frame, precinct, lead, step, width):
    low, high = 0.0, 6.0
    clean, black = bench.many([(case, frame, precinct, low, lead), (case, frame, precinct, high, lead)])
    if clean[2] or not black[2]:
        raise RuntimeError(f"{case} {frame} precinct {precinct}: no threshold between {low} and {high} lines")
    high_black = black[2]
    latencies = {clean[1], black[1]}
    while high - low > step:
        points = [low + (high - low) * index / (width + 1) for index in range(1, width + 1)]
        results = bench.many([(case, frame, precinct, pause, lead) for pause in points])
        latencies.update(result[1] for result in results)
        seen_black = False
        for pause, result in zip(points, results):
            if result[2] and not seen_black:
                high, high_black, seen_black = pause, result[2], True
            elif not result[2] and seen_black:
                raise RuntimeError(f"{case} {frame} precinct {precinct}: no black line at {pause:.4f} lines but some "
                                   f"at {high:.4f}")
            elif not result[2]:
                low = pause
    if len(latencies) != 1:
        raise RuntimeError(f"{case} {frame} precinct {precinct}: latencies {sorted(latencies)} video clocks")
    return low, high, high_black, latencies.pop()


def lines_text(lines):
    return ", ".join(str(line) for line in lines) if lines else "none"


def main():
    parser = argparse.ArgumentParser(description="Longest source pause before a precinct without a black line, at the "
                                                 "smallest start latency.")
    parser.add_argument("--work", type=pathlib.Path, default=REPOSITORY / "build" / "pause")
    parser.add_argument("--out", type=pathlib.Path, default=REPOSITORY / "runs" / "pause" / "pause_sweep.rst")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--step", type=float, default=0.005, help="resolution in lines")
    parser.add_argument("--leads", type=int, nargs=2, default=[0, 60], help="range of leads searched, in video clocks")
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    make_cases(arguments.work)
    binary = build(arguments.work, arguments.jobs)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=REPOSITORY, capture_output=True,
                            text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "rtl", "tb"], cwd=REPOSITORY, capture_output=True,
                             text=True).stdout.split("\n")
    changed = sorted(line[3:] for line in changed if line)
    if changed:
        commit += " with local changes to " + ", ".join(changed)

    starts = []
    rows = []
    table_rows = []
    range_rows = []
    runs = 0
    for seed in arguments.seeds:
        bench = Bench(binary, arguments.work, arguments.jobs, seed)
        lead, latency, clocks = smallest_latency(bench, "pause", 0, list(range(*arguments.leads)))
        starts.append((seed, lead, latency, clocks))
        print(f"seed {seed}: lead {lead} clocks, latency {latency:.4f} lines ({clocks:.1f} video clocks)", flush=True)
        for case, frame, label, precincts in CONDITIONS:
            for precinct in precincts:
                low, high, black, _ = threshold(bench, case, frame, precinct, lead, arguments.step,
                                                arguments.jobs)
                rows.append((label, precinct, seed, low, high, black))
                print(f"seed {seed}: {label}, precinct {precinct}: clean at {low:.4f}, black at {high:.4f} "
                      f"(lines {lines_text(black)})", flush=True)
        results = bench.many([("workload", 0, 3, pause, lead) for pause in TABLE_PAUSES])
        table_rows.append((seed, [result[2] for result in results]))

        # The largest latency is one lead clock short of the drop.
        for other in (lead + round((4.90 - latency) * LINE_CLOCKS), lead - 1):
            for index, case, frame in RANGE_CONDITIONS:
                low, high, black, clocks = threshold(bench, case, frame, 3, other, arguments.step, arguments.jobs)
                range_rows.append((CONDITIONS[index][2], seed, other, clocks, low, high, black))
                print(f"seed {seed}: {CONDITIONS[index][2]}, precinct 3, lead {other}: latency {clocks:.1f} clocks, "
                      f"clean at {low:.4f}, black at {high:.4f}", flush=True)
        runs += bench.runs
        bench.pool.shutdown()

    # REPORT
    text = [
        ".. Generated by " + f"{GENERATOR} --seeds {' '.join(map(str, arguments.seeds))} --step {arguments.step}"
        f" at commit {commit}",
        "",
        "Pause before a precinct at the smallest start latency",
        "=====================================================",
        "",
        "One frame at the nominal pace with one precinct held back by the pause and then sent as fast as ``in_hold``",
        "allows, in the bench run ``+test=pause`` built with Verilator from the RTL. The frame's first byte is placed",
        "just ahead of an EAV, so that the frame is announced just before a line boundary of the raster. The lead is",
        "the one of the smallest latency found over the leads searched, for each seed (the clocks' phases).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Seed",
        "     - Lead ahead of the EAV at the pins",
        "     - Latency, first byte to first pixel",
    ]
    for seed, lead, latency, clocks in starts:
        text += [f"   * - {seed}", f"     - {lead} video clocks",
                 f"     - {clocks:,.1f} video clocks ({latency:.4f} lines)"]
    text += [
        "",
        "Every run of a seed had the same latency. The longest pause without a black line and the shortest with",
        f"one are at most {arguments.step} line apart:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Frame",
        "     - Precinct",
        "     - Seed",
        "     - No black line at",
        "     - Black lines at",
    ]
    for label, precinct, seed, low, high, black in rows:
        text += [f"   * - {label}", f"     - {precinct}", f"     - {seed}", f"     - {low:.3f} lines",
                 f"     - {high:.3f} lines: {lines_text(black)}"]
    text += [
        "",
        "The specification's table, precinct 3 of the 32-line workload frame:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pause",
    ]
    text += [f"     - Black lines, seed {seed}" for seed, _ in table_rows]
    for index, pause in enumerate(TABLE_PAUSES):
        text.append(f"   * - {pause:g} lines")
        text += [f"     - {lines_text(blacks[index])}" for _, blacks in table_rows]
    text += [
        "",
        "Precinct 3 at other latencies:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Frame",
        "     - Seed",
        "     - Lead",
        "     - Latency",
        "     - No black line at",
        "     - Black lines at",
    ]
    for label, seed, lead, clocks, low, high, black in range_rows:
        text += [f"   * - {label}", f"     - {seed}", f"     - {lead} video clocks",
                 f"     - {clocks:,.1f} video clocks ({clocks / LINE_CLOCKS:.4f} lines)", f"     - {low:.3f} lines",
                 f"     - {high:.3f} lines: {lines_text(black)}"]
    text += ["", f"{runs} runs in all.", ""]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(text))
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
