# rotorua-vdec

rotorua-vdec is a JPEG XS decoder chip for 1080p30 video in IHP SG13G2. It takes the codestream from an external MAC on an
8-bit source-synchronous port at 100 MHz, decodes two-line precincts (bitplane counts, sign and magnitude data,
deadzone or uniform dequantization, five horizontal and one vertical inverse 5/3 level) at 115 MHz, and drives 20-bit
BT.1120 video (4:2:2, 10 bits) with a forwarded 74.25 MHz clock. It is one flat level with its pad ring: about 30,000
cells, 13 SRAM macros and 68 pads, with staggered-clock scan in three groups.

![routed layout](runs/layout.png)

The design is **not signed off**. The first full pass has been taken to a GDS with seal ring and fill and judged by
`signoff run` in all three modes; the run ended SIGNOFF FAIL, and every miss is now listed in `signoff/pending`. The state of each
target is in the table below, and the open items follow it. RTL freeze is declared in `runs/03-first-full-pass.rst`.

## Targets

Figures come from commit `e83e3fe`, the first full pass (`runs/03-first-full-pass.rst`): `make route`, the layout
streamed from the routed database, `signoff run` on `build/pnr/final.odb` and `final.gds`, and the project's scripts
on the same database. Bench figures are from the same commit's bench.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Units, SRAMs, pads | all units, 13 SRAMs, 68 pads | all in the routed design | first full pass | met |
| Cells | about 30,000 | 24,151 logic cells and 30,252 in all after synthesis; 34,715 standard cells placed with scan, tree and repairs | `signoff` size, first full pass | met |
| Throughput: underflows in the workload | 0 | 0 | `signoff` bench, workload | met at RTL |
| Throughput: first bank write to end of horizontal synthesis | at most 6,815 cycles | 6,125 | same | met at RTL |
| Latency, first byte to first pixel | at most 6 lines | at most 5.1 lines in every bench run | bench | met at RTL |
| Coverage, lines and branches | 90% | 98.4% lines, 96.8% branches | `signoff` coverage (also in CI) | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | `signoff` mutants | met, 5 survivors listed |
| Core utilization | 53% | 54.1% (569,613 um2 of cells, 1,846,538 um2 of macros) | `scripts/utilization.tcl` | met |
| Die outline | about 3:2, taller than wide | 2,530 x 3,142 um (1.24:1) | first full pass | **open** |
| Setup, every mode and corner, extracted | no violation | func slow -3.95 ns (183 endpoints); test modes: `vid_clk` output -4.42 ns | `signoff` slack | **open** |
| Hold, every mode and corner, extracted | no violation | func and capture -0.11 ns (35 endpoints at fast); shift met | `signoff` slack | **open** |
| Insertion delay, each pad | at most 3.5 ns | at most 3.402 ns (core and test clock, slow corner, nominal delays, extracted) | `scripts/clock_tree_report.tcl` | met |
| Skew per domain, every mode | at most 0.6 ns | core_clk 0.817 ns and test_clk 0.817 ns at slow; in_clk 0.240, vid_refclk 0.373 | same | **open** |
| Video output budget | 5.4 ns setup, 1.0 ns hold at 8 pF | +0.69 ns setup, +2.98 ns hold at the slow corner; sign-off's output items pass at all three corners | `signoff` slack, func | met |
| Scan flip-flops per shift edge | at most 40% | 37.2%, 35.8%, 27.0% | `scripts/scan_groups.tcl` | met |
| Final-netlist shift simulation | every chain in staggered order | 8 chains, 511 to 557 flip-flops, 0 of 257 bits wrong each | `scripts/scan_shift.sh` on `final.odb` | met |
| Hold buffers | under 10% of cell area | 0.53% (184 cells) | `scripts/hold_buffers.tcl` | met |
| IR drop per core rail, functional | 1.6% of 1.2 V | 0.30% (3.55 mV) on VSS, 0.21% on VDD, at 93.0 mW of workload power | `signoff` ir | met |
| IR drop per core rail, shift | 1.6% of 1.2 V | 0.051% (0.61 mV) at 22.1 mW | `signoff run signoff/rotorua_vdec_shift.toml --only power,ir` | met |
| Global-route overflow | 0 | 231 | route stage | **open** |
| Detailed-route markers, antennas | none | 3,232 markers after ten passes; 876 antenna nets | route stage, `signoff` routing and antenna | **open** |
| DRC, LVS of the GDS with seal ring and fill | clean | DRC: 21 of 24 rule items fail, 61,157 of them GatPoly fill end caps from our own fill, 618 TopMetal1 spacing, 305 TopVia2 in the grid, 265 Metal4, Metal5 and Via4 spacing, fill coverage and slots; LVS: 24 of 25 items, 7 shorts where the router left them | `signoff` drc, lvs | **open** |

## Second pass, in progress

Commit `3dc6693` widens the spine to 360 um and the edge channels to 60 um (die 2,750 x 2,882 um) and routes
TopMetal1 on its real 3.28 um pitch. A trial route of that commit in a scratch build (not a committed run, and not yet
through finish or sign-off) gave global-route overflow 134, one detailed-route marker after 1,468 s, 714 antenna nets,
setup -1.65 ns and hold -0.07 ns extracted at the slow corner (long nets with weak drivers, never repaired after
routing), and core_clk skew 0.369 ns and test_clk 0.642 ns after the tree stage. The same commit changes the fill
(each Activ square with its own GatPoly bar, Metal1 to Metal5 fill in whole squares kept off the SRAMs); it ran on
the first pass's DEF in 305 s, with global densities from 37.5% (Activ) to 51.1% (Metal3), and its DRC was not run.
The ECO stage gets past RSZ-0074 but its detailed route does not converge, so it is not in the chain. No
`make signoff` of this commit has run; the table above is still the first pass.

## Open items

Each is listed with its figure in `signoff/pending` (sign-off's checks) or here (the project's own scripts).

- **Vertical routing over the macro rows.** TopMetal1 is the only vertical layer over the macros, and the kit's
  TopMetal1 track pitch (2.28 um) is tighter than its width and spacing (1.64 + 1.64 um). Global routing therefore
  counts 44% more capacity than exists; with true 3.28 um tracks it overflows by 3,958 edges. The detailed router left
  3,232 markers, most of them TopMetal1 and Metal4 spacing and shorts beside the power grid, and one net routed round
  the west pad ring shorts the I/O cells' supply rails. The floorplan needs more vertical capacity across the
  back-to-back rows; this is the next work, ahead of any repair.
- **Timing repair after routing.** Repairs at global routing did not finish (17 minutes in the incremental maze
  router), so the route stage no longer repairs; `flow/eco.tcl` (timing and antenna repair on the routed database)
  stops in `repair_timing` with RSZ-0074 and is not part of `make signoff`. The setup misses sit on clock-gate enables
  whose nets the router detoured, and the hold misses (up to 0.11 ns) were never repaired after routing.
- **`make signoff` in one go.** The pass ran stage by stage (`make scan`, `make cts`, `make route`, then the finish
  stage's script on the routed database, which is its default input) with the sign-off runs split in two; no single
  `make signoff` from a clean checkout has been run. The stages' times are in `runs/03-first-full-pass.rst`.
- **Scan enable and test nets unbuffered** in this layout: the scan stage repaired its nets with the functional SDC,
  whose case analysis holds `scan_en` constant, so the 4,121 SCE pins hang on one net (298 ns slew in sign-off). The
  stitch stage now lifts the case analysis for its repair (`5c6dd93`, 684 SCE nets of at most 8 loads on the placed
  database); this is not yet through the layout.
- **Port budgets** were counted from the mean clock arrival, and sign-off measures them at the pads against the pin
  edge. The SDCs now use the pin edge (`5c6dd93`) and sign-off's sdc check passes on this layout; the ingress inputs
  then need about 0.9 ns of hold delay, as the specification foresaw, which the next pass's hold repair must add.
- **`vid_clk` in the test modes** was the inverted test clock through the forwarding delay and the 8 pF pad, and
  missed the tester's output budget by 4.4 ns at the slow corner. It is now held low in test mode (RTL change
  `a697c88`, checked by the bench), not yet through the layout.
- **Clock skew** after routing is 0.817 ns in the core domain and the test clock. Clock-pin slew at the typical corner
  reaches 372 ps on 33 pins (limit 150 ps).
- **Fill, grid and pad-ring DRC.** Apart from the router's markers, the kit's deck finds rules that our own fill and
  the power grid break by construction: the FEOL fill's GatPoly bars cross its Activ squares without the 0.18 um end
  cap (GFil.j, 61,157), the grid's TopVia2 arrays (305), slots missing in the 10 um TopMetal1 and TopMetal2 stripes
  (12), and the fill coverage on Metal2 to Metal5 with global Metal2 density under 35%. 962 markers where the bond
  pads meet their I/O cells lie inside the kit's cells and are not counted by sign-off. None of them has been worked on
  yet.
- **Die outline.** 53% and two 784 um macro columns with a spine give a 1.24:1 die; 3:2 at 53% has a 1,631 um core,
  which cannot hold the columns (`doc/spec.rst`, Outline).
- **A late precinct costs three lines, not two,** when the stream itself pauses: the next precinct's bytes come behind
  the pause (bench run `late`, `doc/design_review.rst`).
- **Mutant survivors** that the bench cannot see at the ports or registers, each worked through by hand (listed in
  `runs/03-first-full-pass.rst`): bank A's cycle-counter gate enable stuck on, `lift53`'s `pipe_last_q` without
  reset, the first stage of the ingress reset synchronizer stuck at 1, `bpc_decoder`'s `dat_pending` condition
  inverted, and one macro clock gate's scan term stuck.
- **PRC_CYCLES depends on the source's pace.** The workload delivers each precinct within the first line of its
  window; a source that spreads a precinct evenly over two lines gives about 8,800 cycles on the first precincts,
  because the figure counts the wait for bytes.
- **Shift-mode timing in OpenSTA:** the tool ignores the clock gate's SCE pin, so `constraints/shift.sdc` leaves gated
  registers untimed in the flow's own STA; hold of the scan paths is repaired against `capture.sdc` instead.
- **SRAM antenna diodes.** The SRAM abstracts carry no antenna values, so nets into the macros are not checked by
  the router or by sign-off's antenna check; no stricter deck was run.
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

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content of its inputs
changes.
