# rotorua-vdec

rotorua-vdec is a JPEG XS decoder chip for 1080p30 video in IHP SG13G2. It takes the codestream from an external MAC on an
8-bit source-synchronous port at 100 MHz, decodes two-line precincts (bitplane counts, sign and magnitude data,
deadzone or uniform dequantization, five horizontal and one vertical inverse 5/3 level) at 115 MHz, and drives 20-bit
BT.1120 video (4:2:2, 10 bits) with a forwarded 74.25 MHz clock. It is one flat level with its pad ring: about 30,000
cells, 13 SRAM macros and 68 pads, with staggered-clock scan in three groups.

![routed layout](runs/layout.png)

The design is **not signed off**. The second pass (`runs/04-second-pass.rst`) is one `make signoff` from a clean
checkout of commit `f632059` (run B): every stage to a GDS with seal ring and fill, the hand-off views, `signoff run`
in all three modes and the project's own scripts. Sign-off ended SIGNOFF FAIL, with the misses listed in
`signoff/pending` and the record of figures renewed afterwards (see Open items). RTL freeze is declared in
`runs/03-first-full-pass.rst`.

## Targets

Figures come from run B, commit `f632059`: `make signoff THREADS=8` from a fresh clone (`runs/04-second-pass.rst`).
Bench figures are sign-off's bench on the same commit.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Units, SRAMs, pads | all units, 13 SRAMs, 68 pads | all in the routed design | run B | met |
| Cells | about 30,000 | 24,062 logic cells and 30,144 in all after synthesis; 36,276 standard cells placed with scan, tree, repairs and diodes | `signoff` size, run B | met |
| Throughput: underflows in the workload | 0 | 0 | `signoff` bench, workload | met at RTL |
| Throughput: first bank write to end of horizontal synthesis | at most 6,815 cycles | 6,125 | same | met at RTL |
| Latency, first byte to first pixel | at most 6 lines | at most 5.1 lines in every bench run | bench | met at RTL |
| Coverage, lines and branches | 90% | 98.4% lines, 96.8% branches | `signoff` coverage (also in CI) | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff` mutants | met, 5 survivors listed |
| Core utilization | 53% | 54.4% (584,309 um2 of cells, 1,846,538 um2 of macros) | `scripts/utilization.tcl` | met |
| Die outline | about 3:2, taller than wide | 2,750 x 2,882 um (1.05:1) | run B | **open** |
| Setup, every mode and corner, extracted | no violation | func slow -0.49 ns (5 endpoints, bank writes through a net routed round a macro row); test modes met | `signoff` slack | **open** |
| Hold, every mode and corner, extracted | no violation | met: worst +0.017 ns (func and capture, fast corner); shift +0.087 ns with every scan flip-flop clocked (run B's layout timed with the shift constraints of `runs/05-scan-shift-and-balance.rst`) | `signoff` slack | met |
| Insertion delay, each pad | at most 3.5 ns | at most 2.954 ns (core and test clock, slow corner, nominal delays, sign-off's extraction) | `scripts/clock_tree_report.tcl` | met |
| Skew per domain, every mode | at most 0.6 ns | core_clk 0.426, test_clk 0.589 (shift and capture), in_clk 0.160, vid_refclk 0.121 ns at slow; clock-pin slew is open (sign-off clocks) | same | met |
| Video output budget | 5.4 ns setup, 1.0 ns hold at 8 pF | sign-off's output items pass at all three corners | `signoff` slack, func | met |
| Scan flip-flops per shift edge | at most 40% | 37.2%, 37.7%, 25.1% | `scripts/scan_groups.tcl` on the stitched database of `make scan` in `h_scan_build` (`runs/05-scan-shift-and-balance.rst`); run B 37.2%, 35.8%, 27.0% | met |
| Scan chain length | within 2% of the mean | 511 to 518 flip-flops, -0.8% to +0.6% of 515.1 (run B: 491 to 557, +8.1%) | same | met at stitching |
| Final-netlist shift simulation | every chain in staggered order | 8 chains, 491 to 557 flip-flops, 0 of 257 bits wrong each | `scripts/scan_shift.sh` on `final.odb` | met |
| Hold buffers | under 10% of cell area | 0.70% (251 cells) | `scripts/hold_buffers.tcl` | met |
| IR drop per core rail, functional | 1.6% of 1.2 V | 0.21% (2.48 mV) on VSS, 0.15% on VDD, at 92.8 mW of workload power | `signoff` ir | met |
| IR drop per core rail, shift | 1.6% of 1.2 V | 0.05% (0.60 mV) on VSS at 17.8 mW | `signoff run signoff/rotorua_vdec_shift.toml --only power,ir` | met |
| Global-route overflow | 0 | 108 after the tree, left to the detailed router | route stage | **open** |
| Detailed-route markers, antennas | none | 1 router marker (a Metal3 short to VDD); 4 antenna nets, three of them into SRAM data pins | antenna stage, `signoff` routing and antenna | **open** |
| DRC, LVS of the GDS with seal ring and fill | clean | DRC: 7 of the deck's rules fail, 422 markers (TopVia2 width and spacing in the grid's via arrays 200 each, TopMetal1 and TopMetal2 stripes without slots 12, TopMetal2 spacing beside wide lines 5, Metal2 and Metal3 coverage in 5 of the 800 um windows); LVS: 1 short, the router's | `signoff` drc, lvs | **open** |

## Open items

Each is listed with its figure in `signoff/pending` (sign-off's checks) or here (the project's own scripts).

- **Record of figures.** `runs/signoff.csv` held the first pass's figures, so run B's record check failed (setup
  slack, wire length and excepted endpoints moved). It was renewed afterwards with
  `signoff run signoff/rotorua_vdec.toml --only size,placement,slack,exceptions,routing --record` on run B's build; the next whole run is judged
  against it.
- **Long nets across the macro rows.** Setup, slew and capacitance misses sit on nets that cross a back-to-back macro
  row: `place14152` (a `buf_1`) drives 449 fF over 790 um of placement distance, which the router stretches round the
  macros, and slews reach 1.78 ns at SRAM data pins (limit 0.60 at the slow corner). The ECO stage now mends them on
  the routed database (run record "ECO stage on the routed database"). On a copy of run B's antenna database it took
  setup from -0.493 to +0.157 ns and the slew and capacitance pins from 75 and 41 to 1 and 0 at the slow corner, with
  OpenROAD's own reports; no sign-off run has judged it yet. One SRAM data pin stays 5 ps over its slew limit.
- **Clock-pin slew.** One leaf of the bank controller's gated clock (`clknet_5_18__leaf_u_core.u_pbuf.ctrl_clk`)
  reaches six flip-flops spread over 1,400 um; 15 clock pins see up to 455 ps at the typical corner (limit 150 ps).
  The tree stage needs to split leaves by their spread.
- **Router leftovers.** One Metal3 short to VDD beside a TopMetal1-to-Metal1 via stack of the grid (run A had four
  such shorts, all at the same kind of via stack); LVS reports the same short. The ECO stage routed its net from
  scratch and moved its cells, and the router drew the same short again.
- **Antennas into the SRAMs.** Three nets into SRAM data pins and one into a flip-flop stayed over the ratio (up to
  644) after two rounds of diodes in run B. The ECO stage's antenna round left none on the copy of run B's database;
  the strict deck that sign-off's help names for SRAM inputs was not run.
- **DRC of the grid and fill.** The own fill now passes its end-cap, density and spacing rules. Left: the grid's
  TopVia2 arrays (TV2.a and TV2.b, 200 markers each), 12 places where the 10 um TopMetal1 and TopMetal2 stripes need
  slots, 5 TopMetal2 spacings beside wide lines, and Metal2 and Metal3 coverage under 25% in five 800 um windows over
  the spine (the cause was not read yet). 963 markers where bond pads meet
  their I/O cells lie inside the kit's cells and are not counted by sign-off.
- **ECO stage.** `flow/eco.tcl` now sits between the antenna and finish stages, and its detailed routes end with only
  run B's short to VDD (run record "ECO stage on the routed database"). It takes about 27 minutes and 5.6 GB. The SRAM
  outputs' capacitance waits for a `set_max_capacitance` in the SDC, and the route stage still reports slack on one
  nominal SPEF for every scene.
- **Die outline.** 53% with two 784 um macro columns, a 360 um spine and 60 um edge channels gives a 1.05:1 die; 3:2
  at that width would hold 34% (`doc/spec.rst`, Outline).
- **A late precinct costs three lines, not two,** when the stream itself pauses: the next precinct's bytes come behind
  the pause (bench run `late`, `doc/design_review.rst`).
- **Mutant survivors** that the bench cannot see at the ports or registers, each worked through by hand (listed in
  `runs/03-first-full-pass.rst`): bank A's cycle-counter gate enable stuck on, `lift53`'s `pipe_last_q` without
  reset, the first stage of the ingress reset synchronizer stuck at 1, `bpc_decoder`'s `dat_pending` condition
  inverted, and one macro clock gate's scan term stuck.
- **PRC_CYCLES depends on the source's pace.** The workload delivers each precinct within the first line of its
  window; a source that spreads a precinct evenly over two lines gives about 8,800 cycles on the first precincts,
  because the figure counts the wait for bytes.
- **Shift-mode timing after a full run.** The timer ignores the clock gate's SCE pin, so run B's constraints left
  all 4,121 scan flip-flops unclocked in shift, in sign-off and in the flow. `constraints/shift.sdc` now holds
  each gate's GATE at 1 in its place, and the tree and route stages stop if a scan flip-flop is unclocked in the shift
  scene. Sign-off's timing checks on run B's layout clock all 4,121 (`runs/05-scan-shift-and-balance.rst`); no full
  run has been made with the flow's own shift-mode hold repair yet.
- **Conformance:** the codestream is our subset of JPEG XS with compact headers; no conformance stream was run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; kit cells only behind the wrappers (`sram_*`, `clk_gate`, `clk_mux`, `sync2`, `rst_sync`, `clk_fwd`, `scan_out_mux`, `pad_*`) |
| `tb/` | the self-checking top-level bench, the four-state reset check and the final-netlist scan shift bench |
| `model/` | the reference model (encoder, decoder, bank map, BT.1120 lines) and the generator of `tests/cases/` |
| `tests/cases/` | generated codestreams and expected line checksums, with their generator's command line |
| `constraints/` | one SDC per mode: `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks: floorplan rules, scan groups, scan shift simulation, clock trees, hold buffers, utilization, IR maps |
| `signoff/` | the sign-off configuration; `rotorua_vdec.limits.toml` is the specification's locked limits |
| `doc/` | `spec.rst` (the plan of record), `interface.rst` (ports and registers), `design_review.rst`, `integration.rst` |
| `runs/` | the table of runs, their records, report excerpts and layout pictures |

## Tools

The build needs the installed tools of the machine: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT` and the OpenROAD flow platform files in
`$FLOW_HOME` (read in place, never copied). Sign-off is the machine's `signoff` command; only its verdict SIGNOFF PASS
counts as signed off.

## Use

    make test          # what CI runs: model checks, bench, coverage and mutants, synthesis, placement, early sign-off, floorplan rules
    make signoff       # every stage from a clean checkout to GDS and the views, then signoff run in all modes and the project's own checks
    make cases         # regenerate tests/cases from the model

`make signoff THREADS=8` took 5,480 s and 13.4 GB at its peak in run B. `build/` holds every result and may be a link
to a cache folder. A stage is redone when the content of its inputs
changes.
