First placement
===============

Three placements of the first synthesized netlist decided the outline and showed where routing will fail. Run B is
``make test BUILD=...`` on commit ``15e6ca5``; runs A and C used the same scripts with the one value named in the table
of runs changed. No clock tree exists yet, so slack is read with ideal clocks, and the forwarded video clock once more
with the clocks propagated through the unbuffered nets.

Outline
-------

Run A kept the plan's estimate of 0.8 mm2 of cells. It placed 0.445 mm2, so the core of 4.99 mm2 was 45.9% used and
``scripts/check_floorplan.tcl`` failed on utilization, as it should::

    FAIL: utilization 45.9% (cells 444543 um2, macros 1846538 um2, core 4994414 um2), target 53 +- 3.0%

For run B the floorplan sizes the core from the measured area plus 17% for scan, the clock tree and hold repair
(520,000 um2). The die is 2,410 by 3,316 um and the core 1,709 by 2,616 um (4.47 mm2), with bands of 403, 651 and
403 um. Placement then reads 51.2%, and 53% is expected once scan, tree and repair are in::

    ok:   utilization 51.2% (cells 442187 um2, macros 1846538 um2, core 4471066 um2), target 53 +- 3.0%

Timing
------

The core clock meets its period at placement. Its worst path is in the lifting engine's even-sample stage, and the SRAM
read paths keep about 1 ns::

    u_core.u_lift.even_q[31]_reg/D (sg13g2_dfrbpq_1)    8.23    7.84    0.38 (MET)

The paths that the plan asked to read, from the stitched database of run B with placement parasitics::

    count loop     u_core.u_bpc.window[23]_reg/D                                  8.08    3.70    4.39 (MET)
    bank read      u_core.u_pbuf.g_bank_clock[0].g_macro_clock[0].captured[0]_reg/D   8.10    6.74    1.36 (MET)
    line read      u_core.u_lift.g_line_rdata[0].rdata_q[0]_reg/D                 8.10    6.74    1.36 (MET)
    ingress        u_core.u_in_fifo.in_word[0]_reg/D (in_clk)                     9.31    5.53    3.78 (MET)

The SRAM read keeps the 1.4 ns that the plan derived, less the wire to the flip-flop beside the macro, and the count
loop, the plan's first worry, has half its period to spare.

``vid_data`` fails with ideal clocks, because the delay of ``clk_fwd`` and of the ``vid_clk`` pad is not counted. With
the clocks propagated, the 8 pF pad delay of 4.08 ns sits inside the window::

    vid_data[0] (output)                    8.28    7.18    1.10 (MET)     setup
    vid_data[10] (output)                  15.79   19.57    3.78 (MET)     hold

Every other group is met, and the worst functional setup slack is well inside 5% of the period.

Scan
----

The stitch stage replaced 4,121 flip-flops and built eight chains of 511, 511, 511, 492, 491, 491, 557 and 557
flip-flops, with 57 lockup latches. Groups A, B and C hold 37.2%, 35.8% and 27.0% of the scan flip-flops.

Congestion
----------

Global routing with overflow allowed reports 10,911 overflowing edges in run B (7,682 in run A, whose core is taller).
Sorted by place, 5,850 lie in the pad ring between the core and the I/O cells and 5,061 in the core. The core's share
sits over the two back-to-back macro rows (y = 850 to 1,350 um and 1,950 to 2,350 um), where the bank and line-memory
buses cross between bands and only TopMetal1 runs north to south; 1,117 of it is in the spine itself.

Run C widened the spine from 140 to 240 um and cut the overflow to 1,005, but the die becomes 2.51 by 3.17 mm, far from
the 3:2 outline of the specification. A wider spine at 3:2 means a lower utilization than 53%. This conflict is left
open: detailed routing is not started until it is settled, and the pad-ring share needs its own look at the pin access
of the I/O cells.

Not checked
-----------

Hold at placement (no tree), the clock trees, routing, extraction, power and drop. The power-grid pitch of 100 um with
10 um TopMetal stripes rests on an estimate of 200 mW spread by area, which gave a worst rail drop of 13.4 mV against
the budget of 19.2 mV; it is not a sign-off figure.
