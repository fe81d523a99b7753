Grid and fill DRC
=================

Run B (``04-second-pass.rst``, commit ``f632059``) failed seven of the kit's DRC rules with 422 markers, all in the
power grid's top metal or in the Metal2 and Metal3 fill. This record gives the cause of each and the change in
``flow/pdn.tcl`` and ``flow/seal_fill.py`` that removes it. No full run was made. Each fix was checked with the kit's
decks on a layout built from run B's own inputs, once with the flow before the change and once after it.

What was run
------------

- The grid: ``flow/pdn.tcl`` on a copy of run B's ``1_floorplan.odb``, then ``scripts/grid_drc.py``. The script
  streams the grid with the flow's layer map and the pad cells' GDS and lays a 2 um TopMetal2 wire on every track of
  the core that keeps the router's 2 um spacing from the grid and its blockages. It then runs the kit's main deck on
  the ``topvia2``, ``topmetal1`` and ``topmetal2`` tables with the recommended rules on, and the two top-metal
  ``Slt.c`` rules taken out of the kit's maximal deck. The grid before the change is that of commit ``d96b7dd``, the
  one after it that of ``9166a02``.
- The fill: ``flow/seal_fill.py`` with the arguments of ``flow/finish.tcl`` on a copy of run B's ``final.def``,
  then the kit's ``density.drc`` (deep mode, 3 threads). Before, the deck ran on a copy of run B's ``final.gds``.
  The new fill was also checked with the main deck's ``metalnfiller`` table and with ``M2Fil.a1``, ``M2Fil.b``,
  ``M3Fil.a1`` and ``M3Fil.b`` from the maximal deck.

Both sets of results were made in a scratch build, in folders ``before/`` and ``after/``.

Causes and fixes
----------------

**TV2.a, TV2.b.** pdngen puts a 5 x 5 TopVia2 array where each TopMetal1 stripe ends on the TopMetal2 ring, and
where each TopMetal2 stripe ends on the TopMetal1 ring. A pad strap is a wide bar that covers the stripe ends, and
``top_via`` filled the whole strap and ring overlap with its own array. That array's cut grid is centred on the
overlap and not on the stripe, so the cuts of the two arrays merged into 1.31 x 0.90 um shapes 0.65 um apart::

    polygon: (1776.91,2536.23;1776.91,2537.13;1778.22,2537.13;1778.22,2536.23)      TV2.a
    edge-pair: (1774.95,2542.11;1774.95,2543.01)|(1774.3,2543.01;1774.3,2542.11)   TV2.b

All 400 markers lay at eight such crossings. ``top_via`` now first removes the net's TopMetal1-to-TopMetal2 vias
within one cut spacing (1.06 um) of its area. The stripe under them shares the strap's metal, so the strap's array
carries its current.

**Slt.c.TM1, Slt.c.TM2.** The rule asks for slots in top metal wider than 30 um. The 10 um stripes pass, but the
twelve pad straps were drawn as one bar across the pad pin, 58 to 80 um wide. Each marker is a strap from its pin
to its ring. OpenROAD cannot draw the slot layer, so a strap is now split into fingers of at most 25 um with 5 um
gaps (three fingers of 16.8 to 23.3 um on every pad of this floorplan). Fingers alone left a 0.8 um TopMetal2
notch at the east VSS pad (TM2.b), so where a stripe of the same net ends closer than 2 um to a finger, the notch is
filled.

**TM2.bR.** The kit asks for 5 um beside TopMetal2 lines wider than 5 um over a parallel run of 50 um. The tech LEF
gives TopMetal2 only its 2 um spacing, so the router ran signal wires on the tracks 3.5 and 4.5 um beside the 10 um
stripes (five places in run B, for example a wire at y = 1666 um beside the stripe edge at 1671.54 um). Each TopMetal2
stripe is now two 5 um strips 2 um apart. That is the same metal width, and a 5 um line is not wide under the rule.
The TopMetal2 ring stays 10 um wide. A 3 um routing blockage along both sides of its north and south segments keeps
the router 5 um from it. With the strips alone, the test with a wire on every free track still found one marker,
on the first track of the core above the south ring (3.46 um away).

**M2Fil.h, M3Fil.h.** The four failing windows over the middle of the core are one quarter SRAM. The SRAM area
holds Metal2 at about 38%, and the fill keeps off the macros. Over the rest, routes and fill reached only about 18%
Metal2, since a 2 um square on the 2.5 um lattice needs a clear 2.84 um gap and seldom finds one between routes.
For run B's window (800, 1200) to (1600, 2000) we measured 8.9% Metal2 drawn inside the SRAMs, 8.4% drawn outside
them and 5.3% fill, 22.6% in all. After the 2 um squares, Metal2 and Metal3 now get 1.0 um squares (the filler's
minimum width) on a 1.42 um lattice. The lattice is laid three times, shifted diagonally by a third of its pitch.
Metal2 fill went from 492,368 to 718,217 pieces, and the four windows now hold 28.6 to 28.7% Metal2 and 30.0 to
30.2% Metal3 (summed per window with KLayout's tiling processor). The fill step took 484 s instead of 160 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - Run B sign-off
     - Before the change
     - After
     - Layout checked
   * - TV2.a
     - 200
     - 200
     - 0
     - grid with router wires
   * - TV2.b
     - 200
     - 200
     - 0
     - grid with router wires
   * - Slt.c.TM1
     - 4
     - 4
     - 0
     - grid with router wires
   * - Slt.c.TM2
     - 8
     - 8
     - 0
     - grid with router wires
   * - TM2.bR
     - 5
     - 67
     - 0
     - grid with router wires
   * - M2Fil.h
     - 4
     - 4
     - 0
     - run B's DEF, filled
   * - M3Fil.h
     - 1
     - 1
     - 0
     - run B's DEF, filled

TM2.bR counts more markers before the change than run B did, because the test fills every legal track and the
router filled only a few. The other rules of the three tables read 0 before and after. On the new fill, the main
deck's ``metalnfiller`` table (``MxFil.c`` and ``MxFil.a2`` on Metal1 to Metal5) and ``M2Fil.a1``, ``M2Fil.b``,
``M3Fil.a1`` and ``M3Fil.b`` read 0. Global densities from ``density.drc`` after the change are Metal2 46.4% and
Metal3 53.0% (limit 60%).

Power grid drop
---------------

Stripe pitch (100 um) and the top-metal width of each stripe (10 um) are unchanged. We compared the two grids on run
B's placement (``3_place.odb`` with its grid removed, then ``flow/pdn.tcl`` of each commit) with
``analyze_power_grid`` at the tool's default activity (32.5 mW, pads included):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop before (mV)
     - Worst drop after (mV)
     - Mean drop before (mV)
     - Mean drop after (mV)
   * - VDD
     - 1.67
     - 1.75
     - 0.424
     - 0.488
   * - VSS
     - 3.22
     - 3.30
     - 0.429
     - 0.491

The worst drop rises by 2.5% on VSS and 4.8% on VDD. The top metal is the same, so the rise comes from fewer cuts
and narrower straps, which were not measured apart. A 5 um strip takes two rows of TopVia2 cuts, so a crossing of
a TopMetal1 stripe has 20 cuts instead of 25 (the kit's 2.2 ohm a cut). The pad straps' fingers are 10 um narrower
in all than the bar they replace. Run B's sign-off measured 2.48 mV (0.21%)
against a limit of 1.6%, so the rise leaves that margin nearly whole. The runs are in ``ir/old`` and ``ir/new``.

Open
----

- Nothing here was placed or routed. The next full run must confirm that the router keeps 5 um from the TopMetal2
  ring when blockages are present, and that TopMetal2 capacity is still enough. A strip pair takes 12 um of every
  50 um instead of 10 um, and the blockages take one track along each edge of the ring. The blockages are left out
  of the GDS (purpose BLK).
- The new grid was not streamed through ``flow/seal_fill.py``, since that needs a routed design. TopMetal density
  and the kit's TopMetal fill beside the 2 um gaps between strips are therefore unchecked.
- No other rule table was run on the new layouts.
