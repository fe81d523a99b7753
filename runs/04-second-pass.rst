Second pass
===========

The first full pass (``03-first-full-pass.rst``) ran out of vertical routing over the back-to-back macro rows. This
pass widens the floorplan's channels, routes TopMetal1 on its real pitch, repairs timing and antennas in the route
stage, and draws the fill per rule. It has two release runs, each a single ``make signoff THREADS=8`` from a fresh
clone of the named commit with an empty ``build/``:

- run A, commit ``f73e943``: the first single ``make signoff`` from a clean checkout. Its ``make`` was stopped by
  mistake (a ``pkill`` meant for another run) after the main sign-off run had ended; the shift-mode sign-off and the
  project's scripts of the ``signoff`` target were then run by hand, with the same commands, on the same build.
- run B, commit ``c28caf4``: the changes that run A's sign-off called for (below), through the same target
  uninterrupted.

Floorplan
---------

With TopMetal1 on its 3.28 um pitch (its width and spacing are 1.64 um each; the kit's track file says 2.28 um),
global routing at placement overflowed by 1,222 edges on the first pass's floorplan. The spine between the macro
columns went from 200 to 360 um and the channels at the west and east core edges from 30 to 60 um; the die is now
2,750 by 2,882 um (7,925,500 um2) with a 2,049 by 2,181 um core, 54.1% utilized. About 850 nets cross each
back-to-back macro pair. Overflow fell to 77 at placement and 134 after the tree. The derivation of the outline is in
``doc/spec.rst`` (Floorplan, Outline).

Clock trees
-----------

From ``build/pnr/4_cts.rpt`` (slow corner with 5% derates, placement parasitics). Run A hung the clock muxes' test
inputs on the trunk at the middle band; run B hangs them one trunk stop earlier::

    run A  capture_slow   test_clk       4199   2.520   2.744   3.162   0.642
    run B  capture_slow   test_clk       4199   2.668   2.866   3.121   0.453
    run B  func_slow      core_clk       3715   2.685   2.875   3.054   0.369

In run A the video clock mux's test input arrived at 1.24 ns and the video registers up to 3.16 ns against the core
tree's 2.89 ns. In run B the core tree's insertion is 0.165 ns later throughout, since the trunk net at the earlier
stop now carries the muxes' inputs; its skew is unchanged.

Route stage
-----------

The route stage now repairs on the global route before detailed routing: ``repair_design``, setup and hold repair,
then ``repair_antennas`` (layer jumpers, then diodes) with ``-allow_congestion``. Without that option a trial of
``repair_antennas`` spent over six minutes, single threaded, ripping up the last overflowing edges, and was stopped.
From ``build/pnr/5_route.rpt`` of run A::

    global route     overflow    134  setup WNS  -2.055 ns  hold WNS  -0.114 ns
    timing repaired  overflow    134  setup WNS   0.036 ns  hold WNS   0.050 ns
    diodes placed    overflow    134  setup WNS   0.036 ns  hold WNS   0.034 ns
    detailed route DRC markers 4
    antenna violations         103 nets
    signal wire length         4422311 um, 288149 vias
    standard cell area         573064 um2, utilization 54.1 %
    setup WNS extracted          0.288 ns
    hold WNS extracted          -0.005 ns

The antenna repair found 749 nets, put 950 jumpers on 687 of them and 287 diodes on the 138 left; after detailed
routing 103 nets were over the ratio again. The detailed router went from 17,710 violations after its first pass to
4 after its eleventh (4 Metal3 shorts to the VDD and VSS grid). The stage took 1,362 s with 6.3 GB peak.

Run A's sign-off (below) found setup -0.45 ns on bank writes whose drivers (``inv_1``, ``buf_1``) ran slews of 1.7 to
2.5 ns into 260 to 390 fF, inside the cells' own 2.5 ns limit, and 4.0 ns of slew at the clock gates' SCE pins, since
``repair_design`` passes over nets that the case analysis holds constant. Run B therefore holds every net to 1 ns of
slew in the route stage's ``repair_design`` (in that session only) with the case analysis on ``scan_en`` and
``test_mode`` lifted, takes 0.2 ns of setup margin and 0.1 ns of hold margin, and repairs antennas again after detailed
routing, with the fill taken out for the diodes and the changed nets routed again. That second antenna repair was
tried first on run A's routed database: 162 diodes left 5 nets and 2 router markers, in 8 minutes. A first attempt at
run B (commit ``065c409``) ran the slew-held ``repair_design`` on the global-route estimate, where each new repeater
is routed again at once with an overflow count over the whole design; it was stopped after 7 minutes in
``repair_design``, and ``c28caf4`` runs it on the placement estimate inside an incremental global route.

Run B's route stage (1,227 s, 5.8 GB peak) and antenna stage (161 s, 4.1 GB), from ``5_route.rpt`` and
``5_antenna.rpt``::

    global route     overflow    108  setup WNS  -1.468 ns  hold WNS  -0.118 ns
    timing repaired  overflow    108  setup WNS   0.214 ns  hold WNS  -0.023 ns
    diodes placed    overflow    108  setup WNS   0.215 ns  hold WNS  -0.019 ns
    detailed route DRC markers 2
    antenna violations         118 nets
    signal wire length         4453829 um, 293322 vias
    standard cell area         584309 um2, utilization 54.4 %
    setup WNS extracted          0.189 ns
    hold WNS extracted           0.008 ns

    antenna violations before  118 nets
    diodes added               195
    antenna violations after   4 nets
    detailed route DRC markers 1

The slew-held ``repair_design`` found 594 nets over 1 ns, resized 377 cells and added 509 buffers (11,245 um2 more
cell area than run A). Setup repair then went from -1.468 to +0.205 ns on the global-route estimate with 34 buffers
and 30 resized cells, and hold repair put in 8 buffers for 154 endpoints. Antenna repair on the global route put
889 jumpers on 648 of 719 nets and 242 diodes on the 139 left. The detailed router went from 17,748 violations after
its first pass to 2 after its eleventh. The second antenna stage first ran inside the route stage's session: the
second detailed route stopped there with DRT-0352 (guides marked congested by the repair's incremental global
route), and ``f632059`` moved it to a stage of its own, as in the trial.

Layout
------

The finish stage streams ``final.odb``, adds the kit's seal ring and TopMetal fill, and draws the Activ, GatPoly and
Metal1 to Metal5 fill itself (``flow/seal_fill.py``): each 3.4 um Activ square carries its own 3.8 by 2.0 um GatPoly
bar, which keeps the 0.18 um end cap that the first pass's bars broke, and the metal fill is drawn as whole squares,
kept off the SRAMs on Metal1 to Metal4. In run A it took 376 s (1.9 GB)::

    [seal_fill] FEOL fill: 43052 Activ squares, 43052 GatPoly bars
    [seal_fill] density Activ       37.5 %
    [seal_fill] density GatPoly     18.0 %
    [seal_fill] density Metal1      45.8 %
    [seal_fill] density Metal2      43.7 %
    [seal_fill] density Metal3      50.6 %
    [seal_fill] density Metal4      48.7 %
    [seal_fill] density Metal5      50.3 %
    [seal_fill] density TopMetal1   51.0 %
    [seal_fill] density TopMetal2   46.0 %

.. image:: layout-second-pass.png

The picture is run B's ``final.odb``, drawn by ``flow/picture.py`` (cells coloured by unit, macros dark, supply pads
red and blue).

Sign-off of run A
-----------------

``signoff run signoff/rotorua_vdec.toml`` on run A's ``final.odb`` and ``final.gds`` ended SIGNOFF FAIL: 22 checks
passed, record failed, and routing, antenna, drc, lvs, slack, clocks and electrical were open. Against the first
pass, sdc now passes, and DRC fell from 21 failing rules (62,395 markers) to 7 (422 markers).

.. list-table::
   :header-rows: 1

   * - Check
     - Run A
   * - slack
     - setup -0.446 ns at the slow corner, ``u_pbuf.state[0]`` to bank B3's ``A_DIN[22]`` (10 of 9,295 endpoints);
       hold -0.005 ns at the fast corner in func and capture (one endpoint, a line-buffer address); shift met
   * - electrical
     - slew: 113 pins at the slow corner, the worst the clock gates' SCE pins at 4.03 ns (limit 2.51); SRAM data pins
       up to 1.44 ns at the typical corner (limit 0.48). Capacitance: 129 pins at the slow corner, the worst a
       flip-flop output at 458 fF (limit 300)
   * - clocks
     - clock-pin slew 440 ps at the typical corner on 15 of 4,186 pins (limit 150 ps)
   * - routing, lvs
     - 4 Metal3 shorts to VDD and VSS; LVS finds the same as 2 shorts
   * - antenna
     - 103 nets
   * - drc
     - 7 rules: TopVia2 width and spacing in the grid's via arrays (200 each, as listed), missing slots on the wide
       TopMetal1 (4) and TopMetal2 (8) stripes, TopMetal2 spacing beside wide lines (5), Metal2 coverage in 4 and
       Metal3 in 1 of the 800 um windows. GatPoly end caps (GFil.j), global Metal2 density, TopMetal1 spacing and
       Metal4 and Metal5 spacing now pass.
   * - record
     - setup slack, wire length and excepted endpoints moved from the first pass's record
   * - every other check
     - pass, among them bench, coverage, mutants, gatesim, equiv, grid, power (92.7 mW), ir and sdc

The project's scripts on run A's database: scan shift of all eight chains passes (0 of 257 bits wrong in each),
hold buffers 0.41% of the cell area, utilization 54.1%; the clock-tree script fails core_clk and test_clk skew at
0.603 ns at the slow corner (limit 0.6; latency 2.378 to 2.981 ns), with in_clk at 0.141 ns and vid_refclk at
0.136 ns. Shift-mode power was 17.7 mW, and the worst drops 2.49 mV (0.21%) functional and 0.60 mV (0.05%) in shift.

Sign-off of run B
-----------------

Run B is one ``make signoff THREADS=8`` from a fresh clone of ``f632059`` with an empty ``build/``: 5,480 s wall time
and 13.4 GB peak. Stage times from the ``.time`` files beside each checkpoint:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - synthesis
     - 14
     - 0.2
   * - floorplan, grid, placement, scan stitching
     - 2, 13, 122, 10
     - 0.2, 0.5, 1.2, 0.5
   * - clock trees
     - 160
     - 0.8
   * - route
     - 1,227
     - 5.8
   * - antenna
     - 161
     - 4.1
   * - finish (GDS, seal ring, fill)
     - 307
     - 1.8
   * - views (abstract and netlists, then one timing model per corner)
     - 34, 10, 10, 10
     - 0.5
   * - ``signoff run signoff/rotorua_vdec.toml`` (DRC the longest, 2,974 s; LVS 1,624 s)
     - about 3,000
     - the rest of the 13.4 GB

``signoff run signoff/rotorua_vdec.toml`` ended SIGNOFF FAIL: 22 checks passed, record failed, and routing,
antenna, drc, lvs, slack, clocks and electrical were open, each now in ``signoff/pending`` with run B's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Run B
   * - slack
     - 56 of 57 items: setup -0.493 ns at the slow corner in func, ``u_pbuf.state[0]`` to bank B3's ``A_DIN[26]``
       (5 of 9,295 endpoints, 1.29 ns in all). Hold met everywhere, worst +0.017 ns at the fast corner; shift and
       capture setup met
   * - electrical
     - 10 of 28 items: slew on 75 pins at the slow corner, the worst SRAM data pins at 1.78 ns (limit 0.60);
       capacitance on 59 pins, the worst 462 fF at a ``buf_1`` (limit 300). The SCE pins' 4.0 ns of run A is gone
   * - clocks
     - 16 of 18 items: clock-pin slew 455 ps at the typical corner on 15 of 4,186 pins (limit 150 ps)
   * - routing, lvs
     - 1 Metal3 short to VDD beside a via stack of the grid; LVS finds the same short, its other 24 items pass
   * - antenna
     - 4 nets: three into line-buffer SRAM data pins (ratio up to 644 against 200) and one into ``u_pbuf``'s
       ``captured[45]``
   * - drc
     - 7 rules, 422 markers, the same rules as run A: TV2.a and TV2.b 200 each, Slt.c 12, TM2.bR 5, M2Fil.h 4,
       M3Fil.h 1
   * - record
     - cell area, wire length, setup slack and excepted endpoints moved from the first pass's record
   * - every other check
     - pass, among them bench, coverage, mutants (28 of 30 and 17 of 20), gatesim, equiv, grid, sdc, power
       (92.8 mW) and ir (2.49 mV, 0.21%)

The record was renewed afterwards on run B's build with ``signoff run signoff/rotorua_vdec.toml --only
size,placement,slack,exceptions,routing --record`` (11 figures written to ``runs/signoff.csv``); the bench and power
figures kept in it are within 2% of run B's.

The worst setup path runs from ``u_pbuf.state[0]`` through a ``nand2_1`` and an ``inv_2`` into 285 fF, five
``buf_1`` placement buffers, and then ``place14152`` (``buf_1``), which drives 449 fF with 2.83 ns of slew to
``place14151`` 790 um away across the bank row, and arrives at 12.18 ns against 11.68 ns required. The route stage's
repair judged this net on the placement estimate, which sees the straight distance only.

The project's scripts on run B's database, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift.sh`` on ``final.odb``
     - pass: chains of 511, 511, 511, 492, 491, 491, 557 and 557 flip-flops, 0 of 257 bits wrong in each
   * - ``clock_tree_report.tcl`` with sign-off's SPEF
     - pass: latency 2.529 to 2.954 ns and skew 0.426 ns for core_clk, 0.589 ns for test_clk in shift and capture,
       0.160 ns for in_clk and 0.121 ns for vid_refclk (slow corner)
   * - ``hold_buffers.tcl``
     - pass: 251 cells, 0.70% of the standard-cell area
   * - ``utilization.tcl``
     - pass: 54.4%
   * - ``ir_maps.py`` (pictures in ``runs/ir/``)
     - pass: functional VSS 2.48 mV (0.21%), VDD 1.83 mV (0.15%); shift VSS 0.60 mV (0.05%), VDD 0.40 mV (0.03%)
   * - ``scan_groups.tcl`` on run B's stitched database (run by hand; it is part of ``make test``)
     - pass: 37.2%, 35.8% and 27.0% of the scan flip-flops per edge

Shift-mode power (``rotorua_vdec_shift.toml --only power,ir``) was 17.8 mW.

Left open
---------

Every miss above is in ``signoff/pending``. Next: a length or slew bound for nets that cross the macro rows, leaves
of the tree split by their spread, the grid's TopVia2 arrays and stripe slots, and the fill coverage over the spine.
