# rotorua-vdec

rotorua-vdec is a JPEG XS decoder chip for 1080p30 video in IHP SG13G2. It takes the codestream from an external MAC on an
8-bit source-synchronous port at 100 MHz, decodes two-line precincts (bitplane counts, sign and magnitude data,
deadzone or uniform dequantization, five horizontal and one vertical inverse 5/3 level) at 115 MHz, and drives 20-bit
BT.1120 video (4:2:2, 10 bits) with a forwarded 74.25 MHz clock. It is one flat level with its pad ring: about 30,000
cells, 13 SRAM macros and 68 pads, with staggered-clock scan in three groups.

![routed layout](runs/layout.png)

The design is **not signed off**, and **release 1.0** is made with two sign-off items open. The layout of release 1.0 is
run E (`runs/10-run-e.rst`): one `make signoff THREADS=8` from a clean checkout of commit `04ae6dd`, which built every
stage to a GDS with seal ring and fill, the ECO stage on the routed database and the hand-off views, and ran
`signoff run` in all three modes and the project's own scripts. Its verdict was SIGNOFF FAIL, because run D's
pending rows for routing, antenna, DRC and LVS had nothing left to fail under them and the record still held run D's
figures. Commit `5ddfe73` sets `signoff/pending` to the two open checks and `8f8c1be` renews the record from run E's
build. `signoff run signoff/rotorua_vdec.toml` at `8f8c1be` on run E's build then ended
**SIGNOFF OPEN (28 passed; open: clocks, electrical)**, with both listed in `signoff/pending` and under Open items.

A clean `make signoff THREADS=8` of `6a114bd` (run F, build folder `/var/cache/rotorua-vdec/release6_build`), whose
flow, RTL and constraints are those of `04ae6dd`, rebuilt the same layout (cell area, wire length, setup and hold
slack equal to run E's) and ended **SIGNOFF OPEN (28 passed; open: clocks, electrical)**. Release 1.0 is therefore
commit `6a114bd` with run E's layout. Later commits change only documents, run records and the reasons written in the
pending rows.

## Targets

Figures come from run E, commit `04ae6dd` (`runs/10-run-e.rst`), from the sign-off of its build at `8f8c1be`, and from
the project's scripts run by its `make signoff` or on its build where the row says so. Bench figures are sign-off's
bench and gate-level runs.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Units, SRAMs, pads | all units, 13 SRAMs, 68 pads | all in the routed design | run E | met |
| Cells | about 30,000 | 24,062 logic cells and 30,144 in all after synthesis; 38,372 placed cells with scan, tree, repairs, diodes and fill | `signoff` size and placement, run E | met |
| Throughput: underflows in the workload | 0 | 0 | `signoff` bench and gate-level runs, run E | met |
| Throughput: first bank write to end of horizontal synthesis | at most 6,815 cycles | 6,125 at the workload's pace; 6,104 (`decode_cycles`) at the full ingress rate, 11.6% frame-rate margin | `signoff` bench, run E | met at RTL |
| Latency, first byte to first pixel | at most 6 lines | at most 4.97 lines in the workload | bench at `21c4711` | met at RTL |
| Coverage, lines and branches | 90% | 98.4% lines, 96.8% branches | `signoff` coverage, run E | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; the 4 survivors fail their own checks in `make formal` | `signoff` mutants, run E | met |
| Die outline | about 3:2, taller than wide; at most 8.15 mm2 | 2,331 x 3,494 um (1.499), 8,144,514 um2 | `scripts/check_floorplan.tcl`, `signoff` goals, run E | met |
| Core utilization | 53% within one point | 53.8% (602,533 um2 of cells, 1,846,538 um2 of macros) | `scripts/utilization.tcl`, run E | met |
| Setup, every mode and corner, extracted | no violation | func slow +0.057 ns; capture and shift above +8 ns | `signoff` slack, run E | met |
| Hold, every mode and corner, extracted | no violation | +0.035 ns at the fast corner in func and capture, +0.056 ns in shift, with all 4,121 scan flip-flops clocked in shift | `signoff` slack, run E | met |
| Insertion delay, each pad | at most 3.5 ns | core and test clock 3.861 ns at the slow corner (run D 4.029 ns); 3.603 ns at the tree stage on the placement estimate | `scripts/clock_tree_report.tcl`, run E | **open** |
| Skew per domain, every mode | at most 0.6 ns | core clock 0.853 ns slow, 0.553 ns fast; test clock 1.033 ns slow, 0.638 ns fast, its earliest registers being the video ones; in_clk 0.031 ns, vid_refclk 0.161 ns | same | **open** |
| Clock-pin slew | 150 ps at typical | 183 ps on 7 of 4,186 pins (run D: 391 ps on 21) | `signoff` clocks, run E | **open** |
| Video output budget | 5.4 ns setup, 1.0 ns hold at 8 pF | sign-off's output items pass at all three corners | `signoff` slack, run E | met |
| Scan flip-flops per shift edge | at most 40% | 37.2%, 37.7%, 25.1% | `scripts/scan_groups.tcl`, run E | met |
| Scan chain length | within 2% of the mean | 511 to 518 flip-flops, -0.8% to +0.6% of the mean | same | met |
| Final-netlist shift simulation | every chain in staggered order | 8 chains of 511 to 518 flip-flops pass in staggered order at the slow and fast corners with the layout's test-clock phases, 0 bits wrong, and the flush pattern passes | `scripts/scan_shift.sh` in run E's `make signoff` | met |
| Hold buffers | under 10% of cell area | 1.73% (637 cells) | `scripts/hold_buffers.tcl`, run E | met |
| IR drop per core rail, functional | 1.6% of 1.2 V | 0.43% (5.21 mV) on VSS, 0.39% on VDD, at 93.1 mW of workload power | `signoff` ir, run E; maps in `runs/ir/` | met |
| IR drop per core rail, shift | 1.6% of 1.2 V | 0.14% (1.71 mV) on VSS at 17.9 mW | `signoff run signoff/rotorua_vdec_shift.toml --only power,ir`, run E | met |
| Slew and capacitance | the cells' and SDC's limits | capacitance met; slew over 1 ns on 4 SRAM read-data pins, worst 1.113 ns | `signoff` electrical, run E | **open** |
| Global-route overflow | 0 | 2 in the route stage (169 at placement) | route stage, run E | open (the detailed router ended with none) |
| Detailed-route markers, antennas | none | 0 router violations, 0 antenna nets; strict SRAM-input deck 90 markers, worst ratio 196.5, none over 220 | antenna and ECO stages, `signoff` routing and antenna, `scripts/antenna_strict.sh` on run E's GDS | met |
| DRC, LVS of the GDS with seal ring and fill | clean | clean | `signoff` drc, lvs, run E | met |

## Open items

Each sign-off item is listed with its figure in `signoff/pending`, and each has three tries in `runs/10-run-e.rst`.

- **Clock-pin slew.** 183 ps on 7 pins, one leaf of `u_unpack`'s write clock whose buf_16 stands 620 um from its
  seven sinks in the spine's gap. The tree stage cuts only leaves whose sinks spread over 150 um. A trial that
  applies the 100 um reach to every leaf left no register clock pin over 0.18 ns at the slow corner, but is not in
  the release (`runs/10-run-e.rst`, Trial 3).
- **SRAM read-data slew.** `u_bank_b0` drives `A_DOUT[36]` to a capture flip-flop 730 um away across the middle
  columns (1.113 ns against 1 ns), and three more bits are just over. The ECO stage leaves SRAM outputs out of its
  slew check. Buffering them at the pin in a trial left 9 pins over and cost setup, so the next step is to place
  the capture flip-flops beside their macro.
- **Clock insertion and skew.** The core clock reaches its registers between 3.01 and 3.86 ns at the slow
  corner (limit 3.5 ns), and the test clock's skew is 1.03 ns (limit 0.6 ns). The far groups of a cut leaf sit one
  buffer and a long leaf wire later than the near group, and the pad and trunk alone take 1.86 ns. Buffering every
  group of such a leaf gave 3.66 ns and 0.69 ns on a trial's route-stage extraction (`runs/10-run-e.rst`).
- **Global-route overflow** is 2 edges after the tree, which the detailed router resolved (0 markers).
- **Shift power activity.** The shift power run toggles its scan flip-flops 0.895 times as often as the shift
  simulation (run E), because its window starts while the chains still shift out captured data. Its rate falls
  from 0.162 in the first quarter of each chain to 0.140 in the last, where the simulation's stays at 0.17
  (`doc/spec.rst`, Shift activity). The power figure is therefore about 1 mW low.
- **A source pause inside a precinct** of more than two lines darkens line 2k-1 of precinct k, and more lines for
  longer pauses (`doc/spec.rst`, Bank schedule).
- **Mutant survivors.** Survivors 26, 28, 105 and 106 cannot be seen at the ports. `make formal` proves or checks each
  and is seen to fail on each mutant (`doc/spec.rst`, Verification). Sign-off's mutant check still counts them.
- **Conformance.** The codestream is our subset of JPEG XS with compact headers, and no conformance stream was run.
- **Capture on the netlist** was not simulated. Capture is covered by sign-off's static timing only.

## Hand-off views

Each is built by `make` into `build/` (never committed). Run E's `make signoff` built them in its build folder.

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

`make signoff THREADS=8` took 9,316 s and 18.1 GB at its peak in run E, including the scan shift simulation with the layout's clock
phases (about 50 minutes and 18 GB). `build/` holds every result and may
be a link to a cache folder. A stage is redone when the content of its inputs changes.
