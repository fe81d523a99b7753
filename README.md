# rotorua-vdec

rotorua-vdec is a JPEG XS decoder chip for 1080p30 video in IHP SG13G2. It takes the codestream from an external MAC on an
8-bit source-synchronous port at 100 MHz, decodes two-line precincts (bitplane counts, sign and magnitude data,
deadzone or uniform dequantization, five horizontal and one vertical inverse 5/3 level) at 115 MHz, and drives 20-bit
BT.1120 video (4:2:2, 10 bits) with a forwarded 74.25 MHz clock. It is one flat level with its pad ring: about 30,000
cells, 13 SRAM macros and 68 pads, with staggered-clock scan in three groups.

![routed layout](runs/layout.png)

The design is **not signed off**. The layout of record is run D (`runs/09-run-d.rst`): one `make signoff THREADS=8`
from a clean checkout of commit `ce12700`, on the 3:2 floorplan with the SRAMs on end in four columns. It built every
stage to a GDS with seal ring and fill, the ECO stage on the routed database and the hand-off views, and ran
`signoff run` in all three modes and the project's own scripts. Sign-off ended SIGNOFF FAIL (22 checks passed; routing, antenna, DRC, LVS, clocks and electrical open; the record compared against run B), with the misses
listed in `signoff/pending` and under Open items.

Release 1.0 is not made. This commit differs from `ce12700` in one line of each mode's SDC (the design capacitance limit, see
Open items) and in documents, the hand-over scripts and their make targets, which were run on run D's build. Its own
clean `make signoff` has not been run, so the figures below are run D's and not a release's.

## Targets

Figures come from run D, commit `ce12700`: `make signoff THREADS=8` from a fresh clone (`runs/09-run-d.rst`), and
from the project's scripts run on run D's build where the row says so. Bench figures are sign-off's bench and
gate-level runs in run D.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Units, SRAMs, pads | all units, 13 SRAMs, 68 pads | all in the routed design | run D | met |
| Cells | about 30,000 | 24,062 logic cells and 30,144 in all after synthesis; 39,288 placed cells with scan, tree, repairs, diodes and fill | `signoff` size, run D | met |
| Throughput: underflows in the workload | 0 | 0 | `signoff` bench and gate-level runs, run D | met |
| Throughput: first bank write to end of horizontal synthesis | at most 6,815 cycles | 6,125 at the workload's pace; 6,104 (`decode_cycles`) at the full ingress rate, 11.6% frame-rate margin | `signoff` bench, run D | met at RTL |
| Latency, first byte to first pixel | at most 6 lines | at most 4.97 lines in the workload | bench at `21c4711` | met at RTL |
| Coverage, lines and branches | 90% | 98.4% lines, 96.8% branches | `signoff` coverage, run D | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the 4 survivors fail their own checks in `make formal` | `signoff` mutants, run D | met |
| Die outline | about 3:2, taller than wide; at most 8.15 mm2 | 2,331 x 3,494 um (1.499), 8,144,514 um2 | `scripts/check_floorplan.tcl`, `signoff` goals, run D | met |
| Core utilization | 53% within one point | 54.1% (617,226 um2 of cells, 1,846,538 um2 of macros) | `scripts/utilization.tcl`, run D | **open** (1.1 points over) |
| Setup, every mode and corner, extracted | no violation | met: func slow +0.100 ns, capture and shift above +8 ns | `signoff` slack, run D | met |
| Hold, every mode and corner, extracted | no violation | met: +0.063 ns at the fast corner in func, capture and shift, with all 4,121 scan flip-flops clocked in shift | `signoff` slack, run D | met |
| Insertion delay, each pad | at most 3.5 ns | core and test clock 4.029 ns at the slow corner (tree stage: 3.455 ns) | `scripts/clock_tree_report.tcl`, run D | **open** |
| Skew per domain, every mode | at most 0.6 ns | core and test clock 1.018 ns slow, 0.649 ns fast; in_clk 0.052, vid_refclk 0.076 ns | same | **open** |
| Clock-pin slew | 150 ps at typical | 391 ps on 21 of 4,184 pins | `signoff` clocks, run D | **open** |
| Video output budget | 5.4 ns setup, 1.0 ns hold at 8 pF | sign-off's output items pass at all three corners | `signoff` slack, run D | met |
| Scan flip-flops per shift edge | at most 40% | 37.2%, 37.7%, 25.1% | `scripts/scan_groups.tcl` on run D's `final.odb` | met |
| Scan chain length | within 2% of the mean | 511 to 518 flip-flops, -0.8% to +0.6% of the mean | same | met |
| Final-netlist shift simulation | every chain in staggered order | 8 chains of 511 to 518 flip-flops pass in staggered order at the slow and fast corners with the layout's test-clock phases, 0 bits wrong, flush pattern too (3,314 s, 18.1 GB) | `make scan-shift` (`scripts/scan_shift.sh` of `2d57249`) on run D's build; the version of `ce12700` in run D's `make signoff` also passed | met |
| Hold buffers | under 10% of cell area | 2.56% (964 cells) | `scripts/hold_buffers.tcl`, run D | met |
| IR drop per core rail, functional | 1.6% of 1.2 V | 0.27% (3.26 mV) on VDD, 0.23% on VSS, at 93.6 mW of workload power | `signoff` ir, run D; maps in `runs/ir/` | met |
| IR drop per core rail, shift | 1.6% of 1.2 V | 0.05% (0.65 mV) on VDD at 18.1 mW | `signoff run signoff/rotorua_vdec_shift.toml --only power,ir`, run D | met |
| Slew and capacitance | the cells' and SDC's limits | slew over on 4 SRAM data pins (1.124 ns against 0.595 ns); capacitance over on 211 pins against the SDC's 0.3 pF design limit | `signoff` electrical, run D | **open** |
| Global-route overflow | 0 | 182 after the tree, left to the detailed router | route stage, run D | **open** |
| Detailed-route markers, antennas | none | 40 router violations (38 on Metal5 over the middle SRAM columns, 2 Metal3 shorts to the grid); 7 antenna nets; strict SRAM-input deck 30 of 176 markers over 220 | antenna and ECO stages, `signoff` routing and antenna, `make antenna-strict`, run D | **open** |
| DRC, LVS of the GDS with seal ring and fill | clean | DRC: M5.b (2) at a router marker and M5Fil.h in 6 windows; run B's seven failing rules pass. LVS: 18 shorts, the router's | `signoff` drc, lvs, run D | **open** |

## Open items

Each is listed with its figure in `signoff/pending` (sign-off's checks) or here (the project's own scripts).

- **Metal5 over the middle SRAM columns.** The turned SRAMs' Metal4 supply bars meet the macro grid's TopMetal1 straps
  with via stacks, and each stack leaves a Metal5 pad; about half of the Metal5 tracks that cross a macro end at a
  pad. The traffic between the two logic bands crosses the middle columns on Metal5, so detailed routing stopped at
  746 markers after ten rounds (global route: 182 overflow). Next: connect one supply bar in four, which the SRAM's own
  grid joins, and give the route stage more rounds (`runs/09-run-d.rst`).
- **ECO stage marker rounds.** They route the nets at each marker again from scratch with ten rounds, and in run D
  the markers grew from 239 to 461. The stage fixed setup (to +0.10 ns in sign-off) and slew but left 7 antenna nets
  and 4 SRAM data pins over their slew limit, routed again after its last timing round.
- **Capacitance limit.** Run D's SDC set a design limit of 0.3 pF for the SRAM read-data pins, which bound every strong
  buffer too: 211 pins over at the slow corner, and the repairs spent buffers on them. `0120cb5` sets it to the cell
  library's largest (4.8 pF); no run has used it yet.
- **Clock trees after routing.** The tree stage measured 3.455 ns of insertion and 0.29 ns of skew at the slow corner;
  on the final layout the script measures 4.029 ns and 1.018 ns, the latest register being `u_unpack.write_word[42]`.
  Not yet traced; the ECO stage's buffers and resizing on nets over the 0.3 pF limit are the first suspect. Clock-pin
  slew is 391 ps on 21 pins (limit 150 ps), on leaves of `u_pbuf`'s controller clock.
- **Utilization.** 54.1% against 53% within one point: the cell area grew from the first pass's 569,613 um2, which
  sized the outline, to 617,226 um2, with 964 hold buffers (margin 0.15 ns, scan paths now timed in shift) and the
  repairs against the 0.3 pF limit.
- **Router shorts to the grid.** Two Metal3 shorts to VDD and VSS beside TopMetal1-to-Metal1 via stacks of the grid,
  as in runs A and B.
- **Metal5 coverage.** M5Fil.h fails in 6 of the 800 um windows in the middle of the core, where Metal5 now carries no
  macro straps; the fill does not yet add Metal5 there.
- **Release.** Release 1.0 needs a clean `make signoff` of the release commit; this commit's own run has not been
  made. The scan shift simulation with the layout's clock phases adds about 50 minutes and 18 GB to it.
- **Shift power activity.** The shift power run toggles its scan flip-flops 0.905 times as often as the shift
  simulation (run D), because its window starts while the chains still shift out captured data: its rate falls
  from 0.165 in the first quarter of each chain to 0.141 in the last, where the simulation's stays at 0.17
  (`doc/spec.rst`, Shift activity). The power figure is therefore about 1 mW low.
- **A source pause inside a precinct** of more than two lines darkens line 2k-1 of precinct k, and more lines for
  longer pauses (`doc/spec.rst`, Bank schedule).
- **Mutant survivors.** Survivors 26, 28, 105 and 106 cannot be seen at the ports; `make formal` proves or checks each
  and is seen to fail on each mutant (`doc/spec.rst`, Verification). Sign-off's mutant check still counts them.
- **Conformance:** the codestream is our subset of JPEG XS with compact headers; no conformance stream was run.
- **Capture on the netlist** was not simulated; capture is covered by sign-off's static timing only.

## Hand-off views

Each is built by `make` into `build/` (never committed). The figures above name run D, whose build made these.

| View | Made by | File |
|---|---|---|
| GDS with seal ring and fill | `make gds` (finish stage) | `build/pnr/final.gds` |
| Final netlist, with and without supply pins | `make views` | `build/views/rotorua_vdec.v`, `rotorua_vdec_pg.v` |
| SPEF, slow and fast corner | `make views` | `build/views/rotorua_vdec_slow.spef`, `rotorua_vdec_fast.spef` |
| SDC per mode | `make views` | `build/views/func.sdc`, `capture.sdc`, `shift.sdc` |
| LEF of the outline and pads | `make views` | `build/views/rotorua_vdec.lef` |
| Timing model per corner, one session each | `make views` | `build/views/rotorua_vdec_{slow,typical,fast}.lib` |
| Pad order | `make pad-order RUN_DIR=...` | `doc/pad_order.rst` |
| Scan chains and test protocol | `make scan-protocol RUN_DIR=...` | `doc/scan_chains.rst`, `doc/integration.rst` |
| IR maps per rail and mode | `make ir-maps RUN_DIR=...` | `runs/ir/` |

The views hold no typical-corner SPEF; sign-off extracts its own for each corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only behind the wrappers (`sram_*`, `clk_gate`, `clk_mux`, `sync2`, `rst_sync`, `clk_fwd`, `scan_out_mux`, `pad_*`) |
| `tb/` | the self-checking top-level bench, the four-state reset check, the final-netlist scan shift bench, and the formal checks in `tb/formal/` |
| `model/` | the reference model (encoder, decoder, bank map, BT.1120 lines) and the generator of `tests/cases/` |
| `tests/` | generated codestreams and expected line checksums with their generator's command line, and the bad inputs of the scan checks |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks: floorplan rules, scan groups, scan shift simulation and its clock phases, clock trees, hold buffers, utilization, strict antenna run, pad order, test protocol, shift activity, IR maps, macro-net length |
| `signoff/` | the sign-off configuration; `rotorua_vdec.limits.toml` is the specification's locked limits |
| `doc/` | `spec.rst` (the plan of record), `interface.rst` (ports and registers), `design_review.rst`, `integration.rst` with the test protocol and board notes, and the generated `pad_order.rst` and `scan_chains.rst` |
| `runs/` | the table of runs, their records, report excerpts and layout pictures |

## Tools

The build needs the installed tools of the machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, SymbiYosys with Yices and ABC (for `make formal`), KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow platform files in `$FLOW_HOME` (read in place, never copied). Sign-off is the
machine's `signoff` command; only its verdict SIGNOFF PASS counts as signed off.

## Use

    make test          # what CI runs: model checks, bench, coverage and mutants, formal checks, synthesis, placement, early sign-off, floorplan and scan rules with their bad inputs
    make formal        # sby proofs, the reset check of every flip-flop, and each check failing on its mutant
    make signoff       # every stage from a clean checkout to GDS and the views, then signoff run in all modes and the project's own checks
    make antenna-strict  # the kit's antenna deck without the diode credit for gates reached through a higher metal, on the final GDS
    make cases         # regenerate tests/cases from the model

`make signoff THREADS=8` took 8,789 s and 12.6 GB at its peak in run D. The scan shift simulation with the layout's clock phases,
which `make signoff` runs since `2d57249`, takes about 50 minutes and 18 GB more. `build/` holds every result and may
be a link to a cache folder. A stage is redone when the content of its inputs changes.
