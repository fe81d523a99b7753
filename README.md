# rotorua-vdec

rotorua-vdec is a JPEG XS decoder chip for 1080p30 video in IHP SG13G2. It takes the codestream from an external MAC on an
8-bit source-synchronous port at 100 MHz, decodes two-line precincts (bitplane counts, sign and magnitude data,
deadzone or uniform dequantization, five horizontal and one vertical inverse 5/3 level) at 115 MHz, and drives 20-bit
BT.1120 video (4:2:2, 10 bits) with a forwarded 74.25 MHz clock. It is one flat level with its pad ring: about 30,000
cells, 13 SRAM macros and 68 pads, with staggered-clock scan in three groups.

![routed layout](runs/layout.png)

**Release 1.1** is commit `4fb66de` with run I's layout (`runs/11-release-1-1.rst`): one `make signoff THREADS=8` from
a fresh clone with an empty `build/`, which built every stage to a GDS with seal ring and fill, the ECO stage on the
routed database and the hand-off views, and ran `signoff run` in all three modes and the project's own scripts.
Its `signoff run signoff/rotorua_vdec.toml` ended **SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt,
levels, faults)**, its shift-mode power and IR run passed, and every project script that it ran passed: IR maps, the
scan shift simulation at the slow and fast corners with the flush pattern, the clock tree report, hold buffers and
utilization. The make target ended with exit 0 after 7,223 s. Scan groups, the strict antenna deck, the shift
activity comparison (1.006), the pad order and the scan tables were run on its build afterwards and pass. The design
is one flat level, so **release 1.1 is signed off**; `signoff/pending` is empty.

Run H, the same flow at `a4d8e2f`, made this layout first. Its
`make signoff` passed every check but the record (SIGNOFF FAIL, 29 passed; failed: record), because its wire length
was 4.9% under release 1.0's recorded figure. Commit `4fb66de` renews the record from run H's build; the commits
between `a4d8e2f` and it change only run records and pictures, and those after it only documents. Run G, the first try at this release, stopped in the ECO stage on the trunk's wide routing rule, which
was then dropped.

Release 1.0 is commit `6a114bd` with run E's layout (`runs/10-run-e.rst`, picture `runs/layout-run-e.png`). Its
sign-off ended SIGNOFF OPEN (28 passed; open: clocks, electrical), with the core clock at 3.861 ns and 0.853 ns of
skew, 183 ps of clock-pin slew on 7 pins and 4 SRAM read-data pins over 1 ns. It stays buildable from its commit.

## Targets

Figures come from run I, commit `4fb66de` (`runs/11-release-1-1.rst`): from its `signoff run` and from the project's
scripts that its `make signoff` ran, or that ran on its build where the row says so. Bench figures are sign-off's
bench and gate-level runs. The clock figures are those of `scripts/clock_tree_report.tcl` on sign-off's extraction.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Units, SRAMs, pads | all units, 13 SRAMs, 68 pads | all in the routed design | run I | met |
| Cells | about 30,000 | 24,062 logic cells and 30,144 in all after synthesis; 38,752 placed cells with scan, tree, repairs, diodes and fill | `signoff` size and placement, run I | met |
| Throughput: underflows in the workload | 0 | 0 | `signoff` bench and gate-level runs, run I | met |
| Throughput: first bank write to end of horizontal synthesis | at most 6,815 cycles | 6,125 at the workload's pace; 6,104 (`decode_cycles`) at the full ingress rate, 11.6% frame-rate margin | `signoff` bench, run I | met at RTL |
| Latency, first byte to first pixel | at most 6 lines | at most 4.97 lines in the workload | bench at `21c4711` | met at RTL |
| Coverage, lines and branches | 90% | 98.4% lines, 96.8% branches | `signoff` coverage, run I | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the 4 survivors fail their own checks in `make formal` | `signoff` mutants, run I | met |
| Die outline | about 3:2, taller than wide; at most 8.15 mm2 | 2,331 x 3,494 um (1.499), 8,144,514 um2 | `scripts/check_floorplan.tcl`, `signoff` goals, run I | met |
| Core utilization | 53% within one point | 53.9% (609,444 um2 of cells, 1,846,538 um2 of macros) | `scripts/utilization.tcl`, run I | met |
| Setup, every mode and corner, extracted | no violation | func slow +0.177 ns; capture and shift above +8 ns | `signoff` slack, run I | met |
| Hold, every mode and corner, extracted | no violation; the ECO stage's margin of 0.05 ns | +0.062 ns at the fast corner in every mode, with all 4,121 scan flip-flops clocked in shift | `signoff` slack, run I | met |
| Insertion delay, each pad | at most 3.5 ns (aim 3.3 ns) | core and test clock 3.283 ns at the slow corner, 1.502 ns at the fast one; in_clk 1.731 ns, vid_refclk 2.648 ns | `scripts/clock_tree_report.tcl`, run I | met |
| Skew per domain, every mode | at most 0.6 ns (aim 0.5 ns) | core clock 0.342 ns slow, 0.244 ns fast; test clock 0.357 ns slow, 0.244 ns fast in shift and capture; in_clk 0.072 ns, vid_refclk 0.130 ns | same | met |
| Clock-pin slew | 150 ps at typical | at most 41 ps | `signoff` clocks, run I | met |
| Video output budget | 5.4 ns setup, 1.0 ns hold at 8 pF | sign-off's output items pass at all three corners | `signoff` slack, run I | met |
| Scan flip-flops per shift edge | at most 40% | 37.2%, 37.7%, 25.1% | `scripts/scan_groups.tcl`, run I | met |
| Scan chain length | within 2% of the mean | 511 to 518 flip-flops, -0.8% to +0.6% of the mean | same | met |
| Final-netlist shift simulation | every chain in staggered order | 8 chains of 511 to 518 flip-flops pass in staggered order at the slow and fast corners with the layout's test-clock phases, 0 bits wrong, and the flush pattern passes | `scripts/scan_shift.sh` in run I's `make signoff` | met |
| Hold buffers | under 10% of cell area | 1.17% (438 cells) | `scripts/hold_buffers.tcl`, run I | met |
| IR drop per core rail, functional | 1.6% of 1.2 V | 0.40% (4.83 mV) at 93.4 mW of workload power | `signoff` ir, run I; maps in `runs/ir/` | met |
| IR drop per core rail, shift | 1.6% of 1.2 V | 0.10% (1.20 mV) on VSS at 19.3 mW, in a window whose scan toggle rate is 1.006 times the shift simulation's | `signoff run signoff/rotorua_vdec_shift.toml --only power,ir` in run I's `make signoff`; `scripts/shift_activity.py` | met |
| Slew and capacitance | the cells' and SDC's limits | met in every mode and corner; SRAM read-data pins at most 0.09 ns (limit 1 ns) | `signoff` electrical, run I | met |
| Global-route overflow | 0 | 0 in the route stage; 1 edge in the placement stage's congestion estimate | place and route stages, run I | met |
| Detailed-route markers, antennas | none | 0 router violations, 0 antenna nets; strict SRAM-input deck 118 markers, worst ratio 196.3, none over 220 | antenna and ECO stages, `signoff` routing and antenna, `scripts/antenna_strict.sh` on run I's GDS | met |
| DRC, LVS of the GDS with seal ring and fill | clean | clean | `signoff` drc, lvs, run I | met |

## Open items

`signoff/pending` is empty. What is still open or was left out:

- **Trunk on the ordinary layers.** The trunk runs on Metal2 to Metal5 like any net. A wide rule on its nets (0.6 um,
  double spacing) routed clean in the route stage, but the ECO stage's incremental detailed route could not read
  those wires and stopped (run G, DRT-0206), so the rule was dropped. A pre-routed trunk on TopMetal1 was not tried.
- **Test-clock balance rests on the placement estimate.** The clock muxes' test inputs are delayed in the tree stage
  to the middle of the core registers on the estimate. In run G this put the video registers 0.09 ns after the
  latest core register at the route stage. Run I's 0.357 ns of test-clock skew has room for that, but the balance is
  not checked again on the extraction.
- **Sign-off's skew figure.** Among its figures `signoff` lists a clock skew of 1.02 ns, which its checks do not
  judge (the clocks check passes). Which pins it compares was not traced. The project's script gives the spread of
  the registers' arrivals per domain and mode, at most 0.357 ns, and that is the figure the Targets table holds to
  the specification's 0.6 ns.
- **A source pause inside a precinct** of more than two lines darkens line 2k-1 of precinct k, and more lines for
  longer pauses (`doc/spec.rst`, Bank schedule).
- **Mutant survivors.** Survivors 26, 28, 105 and 106 cannot be seen at the ports. `make formal` proves or checks each
  and is seen to fail on each mutant (`doc/spec.rst`, Verification). Sign-off's mutant check still counts them.
- **Conformance.** The codestream is our subset of JPEG XS with compact headers, and no conformance stream was run.
- **Capture on the netlist** was not simulated. Capture is covered by sign-off's static timing only.

## Hand-off views

Each is built by `make` into `build/` (never committed). Run I's `make signoff` built them in its build folder.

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

`make signoff THREADS=8` took 7,223 s and 18.9 GB at its peak in run I, including the scan shift simulation with the layout's
clock phases (about 45 minutes and 18 GB); the fill now takes under two minutes of it. `build/` holds every result and may
be a link to a cache folder. A stage is redone when the content of its inputs changes.
