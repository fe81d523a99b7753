Floorplan study on the 3:2 outline
==================================

The outline moved to a die of 2,331 x 3,494 um (core 1,630.08 x 2,793.42 um, height 1.499 times the width,
8,144,514 um2), derived in the specification (Outline). Run B's two 784 um macro columns and their spine cannot fit
a core 1,630 um wide, so the 512x64 macros now stand on end. We placed each arrangement below from the same netlist
(synthesis of ``d96b7dd``) through the placement stage, which ends with a global route of five rip-up rounds with
overflow allowed. No arrangement was detail-routed in this study. The first four runs were made on the working tree
before ``58ed5a6`` with ``MACRO_ARRANGEMENT`` set; the script that made them is ``flow/floorplan.tcl`` of that commit,
which keeps the shared and own arrangements. The last run is the placement stage of ``954b53a`` (build/pnr).

Results
-------

Slack is the core clock's at the slow corner with ideal clocks, 5% derates and the SDC's uncertainty. The macro nets
are the 4,258 nets on macro signal pins, by half perimeter (``scripts/macro_nets.tcl``). Run B's placement, for
comparison, had 329 overflow and a 95th percentile of 660 um.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Picture
     - Overflow
     - Core clock slack (ns)
     - Macro nets, 95th percentile / longest (um)
   * - rows of six, three facing pairs sharing 107 um channels, macro straps at 20 um
     - ``floorplan/shared.png``
     - 5,963
     - +0.26
     - 974 / 1,708
   * - rows of six, a 70 um channel on each macro's pin side, straps at 20 um
     - ``floorplan/own.png``
     - 10,593
     - +0.26
     - 1,046 / 1,857
   * - rows of six, shared channels, straps at 40 um
     - ``floorplan/shared-40.png``
     - 4,595
     - +0.22
     - 963 / 1,746
   * - four columns, equal bands, 110 um gaps at both ends, straps at 40 um
     - ``floorplan/columns-equal.png``
     - 2,814
     - +0.18
     - 812 / 1,249
   * - four columns, bands 44 to 56, 110 um gaps at both ends, straps at 40 um
     - ``floorplan/columns.png``
     - 2,245
     - +0.58
     - 733 / 1,015
   * - four columns, bands 44 to 56, flush with both core edges, straps at 80 um (chosen)
     - ``floorplan/columns-flush.png``
     - 1,740
     - +0.73
     - 727 / 1,155

Rows
----

In both row arrangements every pin lies on a vertical edge 784 um long, so each macro's nets leave along a channel.
A shared channel of 107 um must carry about 280 signal nets of two macros past its mouth, and Metal2 and Metal4
give it about 270 usable tracks after the layer adjustments. The congestion report put the overflow in the north row
and in the east pad ring, where the global router detoured read-data nets (``u_pbuf.mac_rdata``) over the I/O cells.
Giving each macro its own 70 um channel halves the nets per channel but leaves fewer tracks for each, and it
overflowed twice as much. Over the macros only TopMetal1 runs north to south.

The macro straps matter as well. The turned SRAMs' Metal4 supply pins cross the TopMetal1 straps, and each via stack
leaves a Metal5 pad on the tracks that cross the macro. Halving the straps took the shared rows from 5,963 to 4,595.

Columns
-------

In four columns every pin edge faces a logic band along its whole length, as the rows of run B did, and the tail of
the macro-net lengths fell by a quarter. The first placement (equal bands, 30 um from the core edges) failed in
detailed placement: 16 line-buffer read registers had been put in the 10 um strips of rows left between the outer
columns and the core edge (DPL-0036). The outer columns now stand a halo from the edge, so that no strip is left.

With equal bands the east band, which holds ``lift53``, the line buffers and ``out_fmt``, had 57% of the cell area,
and its overflow spilled into the east pad ring. Bands of 44 to 56 took the overflow to 2,245. The first route stage
on that placement (commit ``f937325``) ran fifteen rounds of global routing and stopped at 1,079 overflow, most of it
in the lower gap of the middle columns (x 800 to 1,400 um, y 1,000 to 1,600 um), where 550 edges overflowed on the
bank read data (``u_pbuf.mac_rdata``, ``captured``) of the banks that face the east band. The columns then moved flush
with both core edges, so that the middle columns' gaps grew from 110 to 220 um, and the straps went to an 80 um pitch.
The placement overflow fell to 1,740, most of it again beside the line buffers in the east band and the pad ring east
of them.

The floorplan check passes on the chosen placement and fails on run B's placed database (26 failures)::

    FAIL: die 2750 x 2882 um, height 1.048 times the width, 7925500 um2, outside 1.43 to 1.58
    FAIL: u_core.u_pbuf.u_bank_a0.u_macro pins face S, expected E (R0)

Route stage on the chosen placement
-----------------------------------

The route stage of ``954b53a`` (build/pnr, stopped by hand during detailed routing) passed its global-route gate at
an overflow of 180 after fifteen rounds, and repair on the global route began at -0.36 ns (``u_bank_a1/A_ADDR[8]``).
Detailed routing then converged slowly::

    Number of violations = 30467, 9661, 9222, 3504, 3034, 2860, 2665, 2502, 2239, 1912

against run B's 17,748, 4,433, 3,901, 255 and 123 over the same rounds. The log had 841 DRT-0418 warnings ("has no
pins on routing grid"), every one on the seven SRAMs turned with their pins east. The pins are 0.26 um squares on
Metal2, and turned east their common x lies 191.34 um from a site-aligned origin, 0.04 to 0.30 um past a track, so
no Metal2 track crosses any of them. Turned west, the pins lie on the origin and on a track. The floorplan now moves
each macro with a west or east pin edge so that the pins' x lands on a Metal2 track (``ce12700``); a check of the
floorplan database counts 0 of 4,258 macro signal pins off the tracks, against 2,182 before.
