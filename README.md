# rotorua-vdec

rotorua-vdec is a JPEG XS decoder chip for 1080p30 video in IHP SG13G2. It takes the codestream from an external MAC on an
8-bit source-synchronous port at 100 MHz, decodes two-line precincts (bitplane counts, sign and magnitude data,
deadzone or uniform dequantization, five horizontal and one vertical inverse 5/3 level) at 115 MHz, and drives 20-bit
BT.1120 video (4:2:2, 10 bits) with a forwarded 74.25 MHz clock. It is one flat level with its pad ring: about 30,000
cells, 13 SRAM macros and 68 pads, with staggered-clock scan in three groups.

![placed layout](runs/layout.png)

The design is **not signed off**. The state of each target is in the table below, and the open items are listed after
it.

## Targets

Figures come from commit `15e6ca5` (run B of `runs/02-placement.rst` and the bench of the same commit), except the
cell count of the first synthesis (`fd10aaf`).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Units, SRAMs, pads | all units, 13 SRAMs, 68 pads | all in the placed design | placement B | met |
| Cells | about 30,000 | 30,287 after synthesis, 32,485 placed | first synthesis, placement B | met |
| Throughput: underflows in the workload | 0 | 0 | `signoff --only bench`, workload | met at RTL |
| Throughput: first bank write to end of horizontal synthesis | at most 6,815 cycles | 6,125 | same | met at RTL |
| Horizontal synthesis of a precinct | about 2,000 cycles | 2,002 | same | recorded |
| Latency, first byte to first pixel | at most 6 lines | at most 5.1 lines in every bench run | bench | met at RTL |
| Coverage, lines and branches | 90% | passes | `signoff --only coverage` | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants` | met, 6 survivors listed |
| Core utilization | 53% | 51.2% at placement, before tree and repair | placement B | met at placement |
| Core clock setup at placement | within 5% of 8.696 ns | +0.38 ns (ideal clocks) | placement B | met |
| Video output budget at placement | 5.4 ns setup, 1.0 ns hold at 8 pF | +1.10 setup, +3.78 hold (propagated, estimated wires) | placement B | met at placement |
| Scan flip-flops per shift edge | at most 40% | 37.2%, 35.8%, 27.0% | placement B, `scripts/scan_groups.tcl` | met |
| Global-route overflow | 0 | 10,911 | placement B | **open** |
| Insertion delay, skew | 3.5 ns, 0.6 ns per domain | no clock tree yet | | **open** |
| Setup and hold in every mode, both corners, extracted | 0 violations | not run | | **open** |
| IR drop per core rail, func and shift | 1.6% | not run (13.4 mV estimated for the grid pitch) | | **open** |
| Hold buffers | under 10% of cell area | no hold repair yet | | **open** |
| Final-netlist shift simulation | every chain in staggered order | passes on the placed, stitched database (stand-in for the final one) | `scripts/scan_shift.sh` | **open** on the final netlist |
| DRC, LVS, GDS with seal ring and fill | clean | not run | | **open** |

## Open items

- **Routing congestion.** Global routing overflows by 10,911 edges, half in the pad ring and half over the
  back-to-back macro rows. A 240 um spine cuts it to 1,005 but breaks the 3:2 outline at 53% (see
  `runs/02-placement.rst`). Detailed routing has not been started.
- **No clock tree, routing, GDS or full sign-off run yet.** `signoff run` has been run with `--only
  lock,design,bench,coverage,mutants` and with `--early` on the placed database, both passing; every other check has
  not run, so there is no `signoff/pending` list of a full run yet. `make signoff` stops at the global-routing gate of the route stage.
- **Clock tree, routing and GDS stages stop at global routing.** `flow/cts.tcl`, `flow/route.tcl`,
  `flow/finish.tcl` and `flow/seal_fill.py` are in the make flow (`make cts route gds`), but the route stage stops
  while global routing overflows, so there is no routed database or GDS yet, and
  `make signoff` ends there. The detailed-route and GDS steps ran only on a small stand-in netlist. No figure in the
  table above comes from these stages.
- **A late precinct costs three lines, not two,** when the stream itself pauses: the next precinct's bytes come behind
  the pause (bench run `late`, `doc/design_review.rst`).
- **Mutant survivors** (the bars pass; each wants a better test): the stagger ring bit 1 inverted (shift only, no chain
  in RTL), bank A's cycle-counter gate enable stuck on, `lift53`'s `pipe_last_q` without reset, the first stage of the
  ingress reset synchronizer stuck at 1, `bpc_decoder`'s `dat_pending` condition inverted, and one macro clock gate's
  scan term stuck.
- **PRC_CYCLES depends on the source's pace.** The workload delivers each precinct within the first line of its
  window; a source that spreads a precinct evenly over two lines gives about 8,800 cycles on the first precincts,
  because the figure counts the wait for bytes.
- **The SRAM Liberty's A_DOUT capacitance limit** (6.4e-14 pF) cannot be met by any cell; placement leaves those nets
  unrepaired. Sign-off's electrical check has not been run on them yet.
- **Shift-mode timing in OpenSTA:** the tool ignores the clock gate's SCE pin, so `constraints/shift.sdc` leaves gated
  registers untimed in the flow's own STA; hold of the scan paths is repaired against `capture.sdc` instead.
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
    make signoff       # every stage from a clean checkout to GDS, then signoff run and the project's own checks (for now it stops at global routing, which overflows)
    make cases         # regenerate tests/cases from the model

`build/` holds every result and may be a link to a cache folder. A stage is redone when the content of its inputs
changes.
