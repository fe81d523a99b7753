# rotorua-vdec

rotorua-vdec is a JPEG XS decoder chip for 1080p30 video in IHP SG13G2. It takes the codestream from an external MAC on an
8-bit source-synchronous port at 100 MHz, decodes two-line precincts (bitplane counts, sign and magnitude data,
deadzone or uniform dequantization, five horizontal and one vertical inverse 5/3 level) at 115 MHz, and drives 20-bit
BT.1120 video (4:2:2, 10 bits) with a forwarded 74.25 MHz clock. It is one flat level with its pad ring: about 30,000
cells, 13 SRAM macros and 68 pads, with staggered-clock scan in three groups.

![routed layout](runs/layout.png)

**Release 1.2.2** is commit `ca62ee0` with run O's layout (`runs/16-release-1-2-2.rst`): one `make signoff
THREADS=8` from a fresh clone with an empty `build/`, which built every stage to a GDS with seal ring and fill, the
ECO stage on the routed database and the hand-off views, and ran `signoff run` in all three modes and the project's
own scripts. Its `signoff run signoff/rotorua_vdec.toml` ended **SIGNOFF PASS (30 passed; not applicable: frozen,
rebuilt, levels, faults)**, its shift-mode power and IR run passed, and every project script that it ran passed: the
TopMetal2 wide-space check on the final GDS, IR maps, the scan shift simulation at the slow and fast corners with the
flush pattern, the capture simulation at both corners, the clock tree report with its duty-cycle figures, hold
buffers, utilization in the specification's band, the spare reach check and the area by class. The make target
ended with exit 0 after about 11,270 s. The design is one flat level, so **release 1.2.2 is signed off**;
`signoff/pending` is empty.

Release 1.2.2 changes one thing in the chip: the two 10 um TopMetal2 ring segments on the north edge, and those on
the south edge, are now 5 um apart instead of 3 um, the space that the kit asks beside TopMetal2 lines wider than 5
um over a run of more than 50 um (TM2.bR). Release 1.2.1 broke that rule at two places, which sign-off's drc check
had passed. The outer TopMetal2 ring moved 2 um towards the pads; the TopMetal1 ring segments, which have no such
rule, keep their 3 um. The project's own check `scripts/tm2_wide_space.py` found both places on the previous grid and
finds none on run O's GDS. The layout was placed and routed afresh, so the figures below moved: the worst setup
figure, the recovery of the core reset, fell from +0.458 ns (run M) to +0.129 ns, and the worst register path rose
from +0.520 to +0.742 ns. Run N, the same flow at `c7e06e5`, made this layout first; commit `ca62ee0` renews the
record from its build and differs from `c7e06e5` only in the specification's text and the record.

**The released database is `build/pnr/final.odb` of run O**, the start of the deferred release 1.3 job (the
frame-completion interrupt as a metal-only ECO) and its `[frozen]` check. A clean `make signoff THREADS=8` at
`ca62ee0` rebuilds it; run O's `final.def` equals run N's, and `strmcmp` finds their GDS files equal. The binary
`final.odb` and `final.gds` files of two such runs need not be byte for byte equal (the GDS carries its write
time), so that check should read the database, not compare its bytes.

Release 1.2.1 is commit `1946159` with run M's layout (`runs/15-release-1-2-1.rst`): SIGNOFF PASS (30 passed), every
project script passing, `signoff/pending` empty. It mended eight faults of release 1.2 (frame drops, SPI reads and
reset, the V bit, double stream errors, `a_rotates`, `scan_en` in capture, the SPEF views); its ring spacing, like that of
every earlier release, breaks TM2.bR as described above. It stays buildable from its commit.

Release 1.2 is commit `f28eef3` with run K's layout (`runs/14-release-1-2.rst`): SIGNOFF PASS (30 passed), every
project script passing, `signoff/pending` empty. It added the spare cells, the utilization band, the capture
simulation and the duty-cycle budget, and it stays buildable from its commit.

Release 1.1 is commit `4fb66de` with run I's layout (`runs/11-release-1-1.rst`): SIGNOFF PASS (30 passed), every
project script passing, `signoff/pending` empty. Run H at `a4d8e2f` made that layout first, and run G, the first try,
stopped in the ECO stage on the trunk's wide routing rule. It stays buildable from its commit.

Release 1.0 is commit `6a114bd` with run E's layout (`runs/10-run-e.rst`, picture `runs/layout-run-e.png`). Its
sign-off ended SIGNOFF OPEN (28 passed; open: clocks, electrical), with the core clock at 3.861 ns and 0.853 ns of
skew, 183 ps of clock-pin slew on 7 pins and 4 SRAM read-data pins over 1 ns. It stays buildable from its commit.

## Targets

Figures come from run O, commit `ca62ee0` (`runs/16-release-1-2-2.rst`): from its `signoff run` and from the
project's scripts that its `make signoff` ran, or that ran on its build where the row says so. Run O rebuilt run N's
layout, and rows that name run N were measured on run N's build. Bench figures are sign-off's bench and gate-level
runs. The clock figures are those of `scripts/clock_tree_report.tcl` on sign-off's extraction.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Units, SRAMs, pads | all units, 13 SRAMs, 68 pads | all in the routed design | run O | met |
| Cells | about 30,000 | 24,002 logic cells and 30,126 in all after synthesis; 36,645 placed cells with scan, tree, repairs, diodes, spares and fill | `signoff` size and placement, run O | met |
| Throughput: underflows in the workload | 0 | 0 | `signoff` bench and gate-level runs, run O | met |
| Throughput: first bank write to end of horizontal synthesis | at most 6,815 cycles | 6,125 at the workload's pace; 6,104 (`decode_cycles`) at the full ingress rate, 11.6% frame-rate margin | `signoff` bench, run O | met at RTL |
| Latency, first byte to first pixel | at most 6 lines | at most 4.97 lines in the workload | bench at `21c4711` | met at RTL |
| Coverage, lines and branches | 90% | 98.4% lines, 96.7% branches | `signoff` coverage, run O | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (one more proved equivalent); the 6 survivors fail their own checks in `make formal` | `signoff` mutants, run O | met |
| Die outline | about 3:2, taller than wide; at most 8.15 mm2 | 2,331 x 3,494 um (1.499), 8,144,514 um2 | `scripts/check_floorplan.tcl`, `signoff` goals, run O | met |
| Core utilization | 53% within one point (52.0 to 54.0%) | 53.76% (601,650 um2 of cells, 1,846,538 um2 of macros); placed 50.1% (band 48.0 to 54.0%) | `scripts/utilization.tcl`, `scripts/check_floorplan.tcl`, run O | met |
| Spare cells | islands over every standard-cell region; reach stated; about 1% of cell area | 27 islands of 14 cells (ten gate types, a core-clock flip-flop, three ties), 378 cells, 4,507 um2 (0.75%); reach 344.9 to 358.8 um against 380 um | `scripts/spare_reach.tcl`, run O; `doc/spare_cells.rst` | met |
| Setup, every mode and corner, extracted | no violation | func slow +0.129 ns (recovery of the core reset; registers +0.742 ns); capture and shift above +9 ns, `scan_en` in capture +10.608 ns | `signoff` slack, run O | met |
| Hold, every mode and corner, extracted | no violation; the ECO stage's margin of 0.05 ns | +0.055 ns at the fast corner in func and capture, +0.062 ns in shift | `signoff` slack, run O; ECO report | met |
| Insertion delay, each pad | at most 3.5 ns (aim 3.3 ns), rising edge | core and test clock 3.068 ns at the slow corner, 1.333 ns at the fast one; in_clk 1.721 ns, vid_refclk 2.580 ns | `scripts/clock_tree_report.tcl`, run O | met |
| Skew per domain, every mode | at most 0.6 ns (aim 0.5 ns), rising edge | core and test clock 0.450 ns slow, 0.181 ns fast; in_clk 0.085 ns, vid_refclk 0.108 ns | same | met |
| Duty cycle at the sinks | 35 to 65%; the chip's share 40 to 60% from 50% at the pin | core clock 56.5 to 58.4% slow, 52.8 to 53.4% fast; test clock 50.7 to 52.3%; in_clk 56.4 to 57.0%; vid_refclk 54.4 to 54.8%; `vid_clk` pad 43.9 to 44.1% slow, 45.4% fast | same | met |
| Clock-pin slew | 150 ps at typical | at most 41 ps | `signoff` clocks, run O | met |
| Video output budget | 5.4 ns setup, 1.0 ns hold at 8 pF | sign-off's output items pass at all three corners | `signoff` slack, run O | met |
| SPI read data | a host allows 28 ns from a fall of `spi_sclk` to `spi_miso` (2.5 ns in, two core periods, 8.0 ns out) | slow corner: 1.275 ns plus 0.444 ns of setup in, 5.842 ns out with 8 pF | `signoff` slack, run O | met |
| Scan flip-flops per shift edge | at most 40% | 37.2%, 37.6%, 25.1% | `scripts/scan_groups.tcl`, run O | met |
| Scan chain length | within 2% of the mean | 512 to 519 flip-flops, -0.8% to +0.6% of the mean of 516.0; 62 lockup latches; the spare flip-flops are out of the chains | same | met |
| Final-netlist shift simulation | every chain in staggered order | 8 chains of 512 to 519 flip-flops pass in staggered order at the slow and fast corners with the layout's test-clock phases, 0 bits wrong, and the flush pattern passes | `scripts/scan_shift.sh` in run O's `make signoff` | met |
| Final-netlist capture simulation | random loads, one capture pulse, every flip-flop compared, slow and fast | 16 patterns at each of the slow and fast corners, 66,048 captured bits compared at each, 0 wrong; all 6 group boundaries and all 62 lockup latches crossed; seen to fail with group B clocked late (run I: 1,047 wrong bits at 2 ns, 167 at 0.25 ns) | `scripts/scan_capture.sh` in run O's `make signoff` | met |
| Hold buffers | under 10% of cell area | 1.16% (426 cells) | `scripts/hold_buffers.tcl`, run O | met |
| IR drop per core rail, functional | 1.6% of 1.2 V | 0.37% (4.48 mV) at 93.6 mW of workload power | `signoff` ir, run O; maps in `runs/ir/` | met |
| IR drop per core rail, shift | 1.6% of 1.2 V | 0.09% (1.10 mV) at 19.3 mW | `signoff run signoff/rotorua_vdec_shift.toml --only power,ir` in run O's `make signoff` | met |
| Slew and capacitance | the cells' and SDC's limits | met in every mode and corner | `signoff` electrical, run O | met |
| Global-route overflow | 0 | 0 in the placement stage's estimate and in the route stage | place and route stages, run O | met |
| Detailed-route markers, antennas | none | 0 router violations, 0 antenna nets; strict SRAM-input deck 18 markers (run M's layout: 12), worst ratio 163.3, none over 220 | antenna and ECO stages, `signoff` routing and antenna, run O; `scripts/antenna_strict.sh` on run N's GDS, which `strmcmp` finds equal to run O's | met |
| DRC, LVS of the GDS with seal ring and fill | clean | clean | `signoff` drc, lvs, run O | met |
| TopMetal2 space beside lines wider than 5 um, over runs of more than 50 um (TM2.bR) | 5 um | 0 markers on the final GDS (169 TopMetal2 polygons, 96 wide parts); 2 on release 1.2.1's grid | `scripts/tm2_wide_space.py` in run O's `make signoff`; see Open items | met |

## Open items

`signoff/pending` is empty. What is still open or was left out:

- **TopMetal2 beside wide lines (TM2.bR).** Sign-off's drc check passed release 1.2.1's two TopMetal2 ring segments
  3 um apart, so it does not show this rule where two wide lines face each other. `scripts/tm2_wide_space.py` stands
  in: `make signoff` runs it on the final GDS (run O: 0 markers) and `make test` on the power grid and on a bad input
  with two bars beside the ring (both found). It covers TopMetal2 alone; the kit's other wide-line rules were not
  looked at for the same gap.
- **Sign-off's skew figure.** `signoff` lists a clock skew (`clock_skew_ns`) of 0.999 ns for run O (0.973 ns for run
  M), which its checks do not judge. It is the spread from the earliest rising edge at a register to the latest
  falling edge at a negative lockup latch's GATE_N, counted from the falling source edge, on the core clock at the
  slow corner. Each latch's rising edge arrives with the registers on its leaf; its falling edge comes about 0.68 ns
  later, nearly all of it in the core clock input pad, whose output falls much more slowly than it rises. The
  specification's skew limit is for the rising edge, which the clock tree report gives as 0.450 ns. The falling edge
  is held by the duty-cycle budget instead (run record "Duty cycle of the clocks").
- **Duty cycle near its limit.** The core clock is high for up to 58.4% of its period at the slow corner, against the
  chip's 60%. The input pad sets nearly all of it, and neither a smaller trunk cell nor a stronger board driver
  gained more than 0.6 point in the study on run I. The board must drive 45 to 55% with edges of at most 0.5 ns
  (`doc/integration.rst`, Board clocks).
- **Spare reach.** 27 islands of about 167 um2 give a reach of 380 um at most (358.8 um measured). A shorter reach
  needs more islands; the east band's width alone puts 348 um between some rows and the nearest island centre. A
  spare flip-flop is out of the scan chains, so a register built on one is tested only through functional paths.
- **The metal-only ECO needs its own script.** The ECO stage's rounds remove and place the filler cells again and
  add diodes, so they would move base-layer shapes. The next job must patch the released database without them.
  That the base fill depends only on the base layers was shown once, with one Metal3 segment added to run I's
  database (`runs/base-fill/`).
- **Capture simulation memory.** Verilator's conversion of the phased netlist takes about 38 GB, so nothing else of
  size may run beside it; run J's capture run was stopped at 38 GB for that reason. It covers hold-side timing and the
  layout's capture phases, not setup, SRAM read paths or the ports.
- **Trunk on the ordinary layers.** The trunk runs on Metal2 to Metal5 like any net. A wide rule broke the ECO
  stage's incremental detailed route (run G, DRT-0206), and a pre-routed trunk on TopMetal1 was not tried.
- **The tree stage balances the test inputs at the slow corner only**, on the placement estimate; the ECO stage now
  corrects the mean of the two corners on the extraction to within 0.05 ns (run O: ingress -0.045 ns, video
  +0.019 ns), but the two corners stay up to 0.1 ns apart.
- **A source pause before precinct k** longer than about the start latency less 3 lines darkens line 2k-1, and more
  lines for longer pauses. At the smallest latency of 4.13 lines that is a pause of more than 1.11 lines with every
  code group of count 1 and 1.21 lines with the workload's content (specification, Bank schedule; `make pause-sweep`).
- **Mutant survivors.** Survivors 20, 25, 27, 102, 103 and 109 cannot be seen at the ports in a bench of sign-off's
  length. `make formal` proves or checks each and is seen to fail on each mutant (`doc/spec.rst`, Verification).
  Sign-off's mutant check still counts them.
- **Conformance.** The codestream is our subset of JPEG XS with compact headers, and no conformance stream was run.
- **Bench time.** The bench's runs take 42 to 45 s together on a loaded machine, over the 40 s after which sign-off
  notes that gate-level and mutant runs slow down. Sign-off notes it and does not fail it.
- **SPI timing in the bench.** The bench has no pad delays, so its SPI test samples `spi_miso` 10 ns before each
  rising edge in their place. The 28 ns that a host must allow rest on the constraints' two pad bounds and sign-off.
- **Drops.** The `drops` run puts four of its five bad frames behind the previous bad frame rather than right behind
  the complete frame, and its waiting frame has 2 lines, to keep the bench short; each case was run alone once on
  release 1.2's RTL and failed there. A dropped frame gives back its sequence number unless the raster has begun to
  drain it, which relies on the raster never being more than one frame behind the frame being received; the bank
  schedule ensures it, and no proof covers it. `rst_vid_n` drops every frame that the core holds.
- **Scan data hold in func mode.** `constraints/func.sdc` sets a false hold path to every SCD pin, which rests on
  `scan_en` being 0 in func mode. Sign-off notes that a false path inside one clock needs the project's proof or
  assertion, and there is none beyond the case analysis.

## Hand-off views

Each is built by `make` into `build/` (never committed). Run O's `make signoff` built them in its build folder.

| View | Made by | File |
|---|---|---|
| GDS with seal ring and fill | `make gds` (finish stage) | `build/pnr/final.gds` |
| Final netlist, with and without supply pins | `make views` | `build/views/rotorua_vdec.v`, `rotorua_vdec_pg.v` |
| SPEF per corner | `make views` | `build/views/rotorua_vdec_{slow,typical,fast}.spef` |
| SDC per mode | `make views` | `build/views/func.sdc`, `capture.sdc`, `shift.sdc` |
| LEF of the outline and pads | `make views` | `build/views/rotorua_vdec.lef` |
| Timing model per corner, one session each | `make views` | `build/views/rotorua_vdec_{slow,typical,fast}.lib` |
| Pad order | `make pad-order RUN_DIR=...` | `doc/pad_order.rst` |
| Scan chains and test protocol | `make scan-protocol RUN_DIR=...` | `doc/scan_chains.rst`, `doc/integration.rst` |
| IR maps per rail and mode | `make ir-maps RUN_DIR=...` | `runs/ir/` |
| Spare cell list | `make spare-cells RUN_DIR=...` | `doc/spare_cells.rst` |
| Released database, start of a `[frozen]` check | `make signoff` (ECO and finish stages) | `build/pnr/final.odb` |

The three SPEF files come from one extraction of the routed database with the kit's rules, which describe the
nominal interconnect. The typical SPEF holds it as extracted, and the slow and fast SPEF scale every capacitance by
1.12 and 0.88 (the specification's maximum and minimum RC), as the ECO stage does. Each corner's timing model is
written in a session of its own with only that corner's Liberty and SPEF loaded. Sign-off extracts its own
parasitics for each corner.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only behind the wrappers (`sram_*`, `clk_gate`, `clk_mux`, `sync2`, `rst_sync`, `clk_fwd`, `scan_out_mux`, `pad_*`) |
| `tb/` | the self-checking top-level bench, the four-state reset check, the final-netlist scan shift bench, and the formal checks in `tb/formal/` |
| `model/` | the reference model (encoder, decoder, bank map, BT.1120 lines) and the generator of `tests/cases/` |
| `tests/` | generated codestreams and expected line checksums with their generator's command line, and the bad inputs of the scan, spare and TopMetal2 wide-space checks |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks: floorplan rules, scan groups, scan shift and capture simulations and their clock phases, clock trees and duty cycle, hold buffers, utilization and area by class, spare reach and the spare cell list, TopMetal2 space beside wide lines on the grid or the GDS, base-layer XOR, strict antenna run, pad order, test protocol, shift activity, IR maps, macro-net length, the pause sweep |
| `signoff/` | the sign-off configuration; `rotorua_vdec.limits.toml` is the specification's locked limits |
| `doc/` | `spec.rst` (the plan of record), `interface.rst` (ports and registers), `design_review.rst`, `integration.rst` with the test protocol and board notes, and the generated `pad_order.rst`, `scan_chains.rst` and `spare_cells.rst` |
| `runs/` | the table of runs, their records, report excerpts and layout pictures |

## Tools

The build needs the installed tools of the machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, SymbiYosys with Yices and ABC (for `make formal`), KLayout, Python 3 with NumPy, the IHP SG13G2 kit in
`$PDK_ROOT` and the OpenROAD flow platform files in `$FLOW_HOME` (read in place, never copied). Sign-off is the
machine's `signoff` command; only its verdict SIGNOFF PASS counts as signed off.

## Use

    make test          # what CI runs: model checks, bench, coverage and mutants, formal checks, synthesis, placement, early sign-off, floorplan, scan, spare-reach and TopMetal2 wide-space rules with their bad inputs
    make formal        # sby proofs, the reset check of every flip-flop, and each check failing on its mutant
    make signoff       # every stage from a clean checkout to GDS and the views, then signoff run in all modes and the project's own checks
    make antenna-strict  # the kit's antenna deck without the diode credit for gates reached through a higher metal, on the final GDS
    make pause-sweep   # the longest source pause before a precinct without a black line, at the smallest start latency
    make cases         # regenerate tests/cases from the model

`make signoff THREADS=8` took about 11,270 s in run O (from its log's start and end; the strict antenna run on run
N's GDS shared the machine for its first 43 minutes), including the scan shift simulation with the layout's clock
phases (3,343 s at the slow corner) and the capture simulation (about 1,010 s). Run M took 11,882 s on a machine
shared with other runs, and run K, alone, 7,323 s. The target's peak, 38.5 GB when last measured (before run O), is
Verilator's conversion of the capture bench's netlist, so nothing else of size should run beside it on a 48 GB
machine. `build/` holds every result and may be a link to a cache folder. A stage is redone when the content of its
inputs changes.
