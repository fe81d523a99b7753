Run D: the 3:2 floorplan to sign-off
====================================

Run D is one ``make signoff THREADS=8`` from a fresh clone of ``ce12700`` with an empty ``build/``.
It is the first whole run on the 3:2 outline: the SRAMs stand on end in
four columns (run record "Floorplan study on the 3:2 outline"), the ECO stage sits between the antenna and finish
stages, and the grid and fill carry the DRC fixes of the run record "Grid and fill DRC". A clean run of ``83ba100``
had been started before it and was stopped in its route stage, once the trial below showed off-track SRAM pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Peak memory (GB)
   * - floorplan, pdn, place, stitch
     - 4, 18, 280, 15
     - 0.2, 0.4, 1.3, 0.5
   * - cts
     - 224
     - 0.9
   * - route
     - 2,379
     - 5.4
   * - antenna
     - 347
     - 4.5
   * - eco
     - 2,486
     - 7.1
   * - finish (seal ring and fill)
     - 549
     - 4.0
   * - views
     - 34 + 3 x 11
     - 0.5
   * - sign-off and the project's scripts
     - 8,789 for the whole make
     - 12.6 for the whole make

Clock trees
-----------

From ``pnr/4_cts.rpt`` (placement parasitics, 5% derates). The trunk comes down between the middle columns and feeds
a tap in the middle of each logic band at each of the two gaps::

    func_slow      core_clk       3714   3.165   3.292   3.455   0.290
    func_fast      core_clk       3714   1.511   1.667   1.968   0.457
    capture_fast   test_clk       4197   1.473   1.652   1.968   0.496

Route, antenna and ECO stages
-----------------------------

From ``pnr/5_route.rpt``, ``5_antenna.rpt`` and ``6_eco.rpt``::

    global route     overflow    182  setup WNS  -0.955 ns  hold WNS  -0.331 ns
    timing repaired  overflow    182  setup WNS  -0.152 ns  hold WNS   0.099 ns
    detailed route DRC markers 746
    antenna violations after   24 nets
    detailed route DRC markers 239
                                    setup     hold     hold     hold  slew pins   cap pins  antenna   router
                                     func     func  capture    shift  slow/fast  slow/fast     nets  markers
    routed, extracted              -0.849    0.072    0.072    0.126     133/57    345/197       24      239
    timing round 2, routed          0.040    0.063    0.063    0.066        2/3    267/169      133      236
    marker round 2, routed          0.040    0.063    0.063    0.066        2/3    267/169        7      439

The SRAM pins were all on the tracks (no DRT-0418), yet detailed routing took the same course as the trial with
off-track pins: 30,695, 9,567, 9,273, 3,429 and 2,952 violations in its first rounds, and 746 markers after its ten.
708 of them are shorts and 671 lie on Metal5. They sit over the middle columns (x 1,000 to 1,400 um, y 1,400 to
1,800 um) and in the strip east of the east column by the pad ring (y 400 and 2,600 um). Over the macros, each
TopMetal1 strap of the macro grid meets every Metal4 supply bar of the turned SRAM with a via stack, and each stack
leaves a Metal5 pad. The bars cover about half of a macro's height, so about half of the Metal5 tracks that cross a
macro end at a pad, whatever the straps' pitch. The traffic between the two logic bands crosses the middle columns on
Metal5 and TopMetal2, and global routing, which counted 182 overflowing edges, did not see how few Metal5 tracks are
left there. The antenna stage's ten rounds took the markers to 239. The ECO stage then routed again the nets at the
markers in each of its rounds, and the markers grew to 439 (461 in its report).

The SDC's design capacitance limit of 0.3 pF (``798a32e``), meant for the SRAM read-data pins, bound every strong
buffer as well: 345 pins over at the slow corner at the start of the ECO stage and 267 at its end. The repairs of
the route and ECO stages spent buffers and resizing on them. ``0120cb5`` sets the limit to the cell library's largest,
4.8 pF, after this run.

Sign-off
--------

``SIGNOFF FAIL rotorua_vdec (not signed off): 22 passed; failed: slack, record; open: routing, antenna, drc, lvs,
clocks, electrical``. The slack check failed only on its pending row, since nothing fails under it: setup is
+0.100 ns at the slow corner in func and hold +0.063 ns at the fast corner in every mode, with all 4,121 scan
flip-flops clocked in shift. The record compared against run B; it was renewed afterwards from this run's build with
``signoff run ... --record`` (design, bench, size, placement, slack, exceptions, routing, goals, constrained and sdc).
From ``report.json``::

    routing     40 router violations: 36 Metal5 shorts and 2 spacings over the middle columns, 2 Metal3 shorts to VDD, VSS
    antenna     7 nets, worst 912 at u_bank_b0 A_BM[11] on Metal5
    drc         M5.b 2, M5Fil.h 6 windows
    lvs         18 shorts
    clocks      clock-pin slew 391.23 ps at typical on 21 of 4184 pins
    electrical  slew 4 pins (u_bank_b0 A_DIN[30] 1.124 ns, limit 0.5952); capacitance 211 pins at slow (limit 300 fF)
    ir          3.26 mV (0.27%) at 93.6 mW; shift 18.1 mW, 0.65 mV
    goals       die_area_um2 8,144,514 (at most 8,150,000)

The seven DRC rules of run B (TopVia2, slots, TopMetal2 spacing, Metal2 and Metal3 coverage) pass. Metal5 coverage
now fails in the middle of the core, where Metal5 no longer carries macro straps.

Project's scripts
-----------------

- ``scripts/clock_tree_report.tcl``: fails. Core and test clock 3.010 to 4.029 ns at the slow corner (skew 1.018 ns)
  and 1.268 to 1.917 ns at the fast one (0.649 ns), latest ``u_unpack.write_word[42]``; in_clk skew 0.052 ns,
  vid_refclk 0.076 ns.
- ``scripts/scan_shift.sh`` of ``ce12700``: SCAN SHIFT PASS. The version of ``2d57249`` with the layout's clock
  phases, run afterwards on this build by ``make scan-shift``: SCAN SHIFT PASS at slow and fast, every chain and the
  flush pattern with 0 bits wrong (3,314 s, 18.1 GB).
- ``scripts/scan_groups.tcl`` on ``final.odb``: 37.2%, 37.7%, 25.1%; chains 511 to 518.
- ``scripts/hold_buffers.tcl``: 964 cells, 2.56% of the standard-cell area.
- ``scripts/utilization.tcl``: 54.1%, which the script passes at its tolerance of 3 points; the specification asks
  for one point, so it is listed as a miss.
- ``scripts/antenna_strict.sh`` (``make antenna-strict``) on ``final.gds``: 176 markers, 30 over 220, worst 902.5.
- ``scripts/ir_maps.py``: maps in ``runs/ir/``; worst func drop 3.26 mV on VDD at (1333, 2041) um.

Next
----

- Free Metal5 over the macros: connect one Metal4 supply bar in four with a via stack, which the SRAM's own grid
  joins, or lay the macro straps so that their stacks leave whole rows of tracks free.
- Give the route stage more detailed-routing rounds on this floorplan (run B converged in eleven, run D did not in
  ten), and keep the ECO stage's marker rounds from routing again the nets of a crowded area from scratch.
- Run the release commit, with the corrected capacitance limit, through ``make signoff``.
