Release 1.2.2: TopMetal2 ring spacing
=====================================

Release 1.2.1 (``1946159``, run M) broke the kit's rule TM2.bR at two places: TopMetal2 lines wider than 5.0 um need
5.0 um of space beside them over a parallel run of more than 50.0 um, and the two 10 um TopMetal2 ring segments on
the north edge, and again on the south edge, were 3 um apart over 1,664 um. The markers were given at
(1165.44, 337.04) and (1165.44, 3159.46), the middle of each gap. Sign-off's drc check had passed run M's GDS. This
release moves the outer TopMetal2 ring 2 um outwards and changes nothing else in the chip. Two whole runs were made:

- run N, ``make build/pnr/final.gds views THREADS=8`` from a fresh clone of ``c7e06e5``, the first layout with the
  new grid. The record was renewed from its build (``ca62ee0``).
- run O, ``make signoff THREADS=8`` from a fresh clone of ``ca62ee0``, which differs from ``c7e06e5`` only in the
  specification's text and the renewed record. Run O is the release run.

Cause and change
----------------

``flow/pdn.tcl`` gave the core ring one spacing of 3 um on both of its layers. TopMetal2 carries the ring's north and
south segments and TopMetal1 its west and east segments; the kit has the wide-line rule on TopMetal2 only. The ring
now has a spacing by layer, 5 um on TopMetal2 and 3 um on TopMetal1. The ring offset is unchanged, so the inner (VSS)
ring stays where it was and the outer (VDD) TopMetal2 ring moves from y = 325.54 to 323.54 um on the south edge and
from 3160.96 to 3162.96 um on the north edge. The 3 um routing blockages along both sides of each TopMetal2 ring
segment move with it; the gap between the rings is now blocked whole. On the streamed grid of the new ``pdn.tcl``,
no signal pad has TopMetal2 within 40 um of the moved ring; only the VDD pads' straps reach it, and the straps are
drawn from the ring's new position.

The check
---------

``scripts/tm2_wide_space.py`` stands in for the rule: it takes TopMetal2 of the top cell flat, finds the wide part
as the kit's deck derives it (shrink by 2.5 um and grow back), and reports every space or notch under 5.0 um with a
projection over 50.0 um that has an edge on the wide part's outline. Results:

.. code-block:: text

   grid of the previous pdn.tcl (run M's floorplan), streamed by scripts/grid_drc.py:
   [tm2_wide_space] TM2.bR space 3.00 um over 1664.08 x 3.00 um, centre (1165.44, 337.04)
   [tm2_wide_space] TM2.bR space 3.00 um over 1664.08 x 3.00 um, centre (1165.44, 3159.46)
   [tm2_wide_space] 2 markers
   grid of the new pdn.tcl:                0 markers
   bad input (make check-grid-bad):        2 markers, a 10 um and a 2 um bar 3 um beside the inner south ring
   run O's final.gds (in make signoff):    169 TopMetal2 polygons, 96 wide parts (1338689 um2), 0 markers

On the previous grid, ``scripts/grid_drc.py`` (the kit's ``topmetal2`` table with its recommended rules on the
streamed grid) reported no TM2.bR marker, and on the new grid it reports the same six TM2.a markers as on the old,
all on 0.5 um slivers of the script's own test wires beside the blockages. ``make test`` runs the new check on the
grid of the place stage's database (``check-grid``) and on its bad input (``check-grid-bad``).

Stages of run N
---------------

The place stage's estimate and the route stage had no global-route overflow; the route stage ended with 0 router
markers, setup +0.645 ns and hold -0.018 ns on its own extraction. The ECO stage's report:

.. code-block:: text

                                   setup     hold     hold     hold  slew pins   cap pins  antenna   router
                                    func     func  capture    shift  slow/fast  slow/fast     nets  markers
   routed, extracted               0.126   -0.026   -0.026    0.062       15/0        0/0        2        0
   test clock routed, extracted: u_core.u_in_clk_mux.u_cell/A1 slow -0.051 fast -0.038 centre -0.044 ns (tolerance 0.050)
   test clock routed, extracted: u_core.u_vid_clk_mux.u_cell/A1 slow +0.074 fast -0.033 centre +0.020 ns (tolerance 0.050)
   timing round 1, routed          0.129    0.055    0.055    0.062        0/0        0/0        4        0
   antenna round 1, routed         0.129    0.055    0.055    0.062        0/0        0/0        2        0
   antenna round 2, routed         0.129    0.055    0.055    0.062        0/0        0/0        0        0
   spare cells: 378 present as planned
   after the ECO, extracted        0.129    0.055    0.055    0.062        0/0        0/0        0        0
   cells added: sg13g2_dlygate4sd3_1 13 sg13g2_buf_1 13 sg13g2_buf_4 19 sg13g2_buf_8 11 sg13g2_buf_2 3 sg13g2_antennanp 6

The worst setup figure is the recovery of the core reset at ``u_lift.slot_q[5]``, as in run M, now +0.129 ns against
+0.458 ns; the worst register path is +0.742 ns (run M +0.520 ns). The reset's release net reaches every core
register and was routed afresh; which wires moved its worst arrival was not traced. Stage times of run N, which
shared the machine with a CI run in its first ten minutes: place 227 s, tree 338 s, route 905 s, antenna 205 s,
ECO 977 s, finish 133 s.

Record and release run
----------------------

The record was renewed from run N's build in its clone, pulled to ``add42e8`` (layout inputs equal to
``c7e06e5``), with ``signoff run --record`` on the design, bench, size, placement, slack, exceptions, routing, goals,
constrained, sdc and power checks, and committed as ``ca62ee0``. Run O rebuilt run N's layout: ``final.def`` is
equal, the ECO reports differ only in their run time, and ``strmcmp`` finds the GDS files equal. Run O's sign-off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2620 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rotorua_vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power at the typical corner is 93.6 mW, and the worst static drop is 4.48 mV (0.37%) on VDD and 4.08 mV on VSS.
Shift mode: 19.3 mW and 1.10 mV (0.09%).

``scripts/antenna_strict.sh`` on run N's GDS, equal to run O's: 18 markers (run L's layout: 12), worst ratio 163.3,
none over 220.

The project's scripts in run O's make target
--------------------------------------------

Run O's ``make signoff`` ended with exit 0 after about 11,270 s (from its log's start and end times); the strict
antenna run on run N's GDS shared the machine for its first 43 minutes.

.. code-block:: text

   [tm2_wide_space] build/pnr/final.gds: 169 TopMetal2 polygons, 96 wide parts (1338689 um2)
   [tm2_wide_space] 0 markers
   SCAN SHIFT PASS   (fast 1,300 s, flush 1,807 s, slow 3,343 s: every chain measured at its reported length)
   slow: 16 patterns, 66048 flip-flop captures compared, 0 mismatches
   slow: group boundaries crossed 6 of 6 (A>B, A>C, B>A, B>C, C>A, C>B), boundary flip-flops that changed at capture 835 of 1630
   slow: lockup latches whose bit changed at capture 51 of 62, that carried both values after capture 62, crossed either way 62 of 62
   fast: 16 patterns, 66048 flip-flop captures compared, 0 mismatches
   SCAN CAPTURE PASS
   mode func    slow clock core_clk   sinks  3747 latency  2.619 ..  3.068 ns skew  0.450 ns
   mode func    fast clock core_clk   sinks  3747 latency  1.152 ..  1.333 ns skew  0.181 ns
   mode func    slow clock in_clk     sinks   362 latency  1.636 ..  1.721 ns skew  0.085 ns
   mode func    slow clock vid_refclk sinks   124 latency  2.472 ..  2.580 ns skew  0.108 ns
   mode func    slow clock core_clk   pins   3876 high  4.912 ..  5.078 ns duty  56.5 ..  58.4 % of 8.696 ns
   mode func    slow clock vid_clk    pins      1 high  5.919 ..  5.936 ns duty  43.9 ..  44.1 % of 13.468 ns
   CLOCK TREE PASS
   hold buffer share 1.16% of the standard-cell area, limit below 10%   (426 cells, 6,956 um2)
   HOLD BUFFERS PASS
   utilization       53.76 %   specification 53% +- 1.0
   UTILIZATION PASS
   34958 logic cells, 27 islands planned, reach limit 380 um   (reach 344.9 to 358.8 um)
   SPARE REACH PASS

Afterwards, on its build: the scan groups (37.2%, 37.6% and 25.1% of 4,128 scan flip-flops; chains of 512 to 519),
the scan tables (``make scan-protocol``), the shift activity (ratio of toggles, power run to simulation: 1.006), the
IR maps, the pad order, the spare cell list and the two pictures, all from run O's database. The core clock's skew at
the slow corner rose from 0.433 ns (run M) to 0.450 ns and its insertion from 3.058 to 3.068 ns; sign-off's
``clock_skew_ns`` figure is 0.999 ns (run M 0.973 ns). These were not traced further; every one is within its
limit.
