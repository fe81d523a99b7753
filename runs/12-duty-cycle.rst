Duty cycle of the clocks
========================

Sign-off lists a clock skew of 1.02 ns for run I (4fb66de), against 0.342 ns for the core clock's rising edge in the
clock tree report. The figure compares the 62 negative lockup latches' falling edge at GATE_N (3.87 to 3.92 ns after
the falling source edge) with the registers' rising edge (earliest 2.90 ns). Each latch's rising edge arrives with the
registers on its leaf (``scan_lockup_3_5/GATE_N`` at 3.266 ns), but its falling edge comes 0.68 ns later than that,
0.66 ns of it in the core clock pad. The clocks are therefore high for more than half their period at the sinks, and
this record measures by how much, what needs the falling edge, and what the project can change.

All figures below come from STA sessions on run I's final database with sign-off's extracted SPEF of the corner, the
committed SDC of the mode, derates removed and clocks propagated, as ``scripts/clock_tree_report.tcl`` sets them up.

Cause
-----

The input pad's Liberty gives its output a falling delay far above its rising one. At the slow corner, with the
smallest input edge (0.12 ns) and load (0.024 pF) of its tables, ``p2c`` rises in 0.13 ns and falls in 0.68 ns. The
falling delay grows by about half of any extra input edge time and reaches 2.4 ns at the table's 3.5 ns edge, while
the rising delay stays at 0.13 to 0.37 ns. In run I the core clock pad sees 0.41 ns falling and 0.53 ns rising edges
from the SDC's ``sg13g2_buf_4`` and drives 0.05 pF (``clkbuf_trunk`` and its wire). Its output rises in 0.156 ns and
falls in 0.817 ns at the slow corner, 0.060 and 0.335 ns at the fast corner.

The tree keeps the high time at the sinks within -0.04 to +0.10 ns of what the pad hands it.

Duty cycle in run I
-------------------

``make signoff``'s clock tree report, run on run I's data (``ODB=.../pnr/final.odb
SPEF_DIR=.../signoff/rotorua_vdec/parasitics openroad -exit -no_init scripts/clock_tree_report.tcl``), ends in
CLOCK TREE PASS. High time as a share of the period, over every register, latch, macro and clock gate clock pin
(``vid_clk`` at its pad):

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Pins
     - Slow corner
     - Fast corner
   * - func
     - ``core_clk``
     - 3,838
     - 57.1 to 58.7%
     - 52.9 to 53.6%
   * - func
     - ``in_clk``
     - 373
     - 56.4 to 57.0%
     - 52.7 to 53.0%
   * - func
     - ``vid_refclk``
     - 130
     - 54.4 to 54.7%
     - 51.9 to 52.1%
   * - func
     - ``vid_clk`` at its pad
     - 1
     - 43.9 to 44.1%
     - 45.3 to 45.4%
   * - shift, capture
     - ``test_clk``
     - 4,341
     - 51.8 to 52.3%
     - 50.8 to 50.9%

The longest high time is at ``u_core.u_stagger.ring[1]_reg`` (slow) and the shortest at ``u_core.u_unpack.wr_row``
registers. The rising-edge figures are unchanged: core clock latency 2.926 to 3.268 ns and skew 0.342 ns (func, slow),
test clock skew 0.357 ns.

With ``CLOCK_DUTY_LIMIT=5`` (50 +- 5%) the same run fails, as it must:

.. code-block:: text

   mode func    slow clock core_clk   pins   3838 high  4.964 ..  5.107 ns duty  57.1 ..  58.7 % of 8.696 ns ...
   FAIL: func slow core_clk duty cycle 57.1 .. 58.7 % is outside 50 +- 5.0 %
   FAIL: func slow in_clk duty cycle 56.4 .. 57.0 % is outside 50 +- 5.0 %
   FAIL: func slow vid_clk duty cycle 43.9 .. 44.1 % is outside 50 +- 5.0 %
   CLOCK TREE FAIL

Paths on the falling edge
-------------------------

The clock pins in run I belong to ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2`` and ``sg13g2_dfrbpq_1`` flip-flops and
SRAM macros, all on the rising edge, to the 62 ``sg13g2_dllrq_1`` lockup latches and to 142 clock gates. Beside the
latches only the inverted forwarded clock uses the falling edge. The timer uses each edge's own arrival. A lockup latch launches on the falling edge, and the launch carries the pad's
falling delay (shift, slow):

.. code-block:: text

   Startpoint: scan_lockup_3_5 (negative level-sensitive latch clocked by test_clk)
   Endpoint: u_core.u_unpack.counts[0]_reg (rising edge-triggered flip-flop clocked by test_clk)
             16.67   16.67   clock test_clk (fall edge)
      0.25    0.82   17.72 v u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)
      0.03    0.00   20.62 v scan_lockup_3_5/GATE_N (sg13g2_dllrq_1)
      0.23    0.49   21.11 ^ scan_lockup_3_5/Q (sg13g2_dllrq_1)
             33.33   33.33   clock test_clk (rise edge)
      0.16    0.16   33.72 ^ u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)
      0.04    0.00   36.45 ^ u_core.u_unpack.counts[0]_reg/CLK (sg13g2_sdfrbpq_1)
                     14.00   slack (MET)

The worst latch launch keeps 13.32 ns of setup slack (slow) and 17.62 ns of hold slack. Into the latches the worst
setup slack is 15.22 ns, and hold, checked against the closing rising edge, 0.44 ns. In the functional mode the
latch's data input is timed against its opening edge with the real falling latency, and the timer's borrowing limit
shows it:

.. code-block:: text

   core_clk nominal pulse width            4.35
   clock latency difference               -0.68
   library setup time                     -0.18
   max time borrow                         3.49

The clock gates' enable checks stand on the rising edge of CLK in both directions, as their Liberty
(``latch_posedge_precontrol``, setup and hold rising) gives them (func, slow):

.. code-block:: text

   Endpoint: u_core.u_unpack.u_cg_window.u_cell (rising clock gating-check end-point clocked by core_clk)
              8.70    8.70   clock core_clk (rise edge)
      0.05    0.00   11.42 ^ u_core.u_unpack.u_cg_window.u_cell/CLK (sg13g2_slgcp_1)
             -0.34   10.87   library setup time
                      5.13   slack (MET)

The worst gate keeps 1.22 ns of setup and 1.16 ns of hold slack. The inverted forwarded clock takes its rising edge
from the falling edge of ``vid_refclk``, through the pad's falling delay (func, slow):

.. code-block:: text

   Endpoint: vid_data[0] (output port clocked by vid_clk)
              6.73    6.73   clock vid_clk (rise edge)
      0.49    0.92    7.86 v u_pad_vid_refclk.u_cell/p2c (sg13g2_IOPadIn)
      0.03    0.04    9.41 ^ u_core.u_out.u_clk_fwd.u_inv/Y (sg13g2_inv_2)
      2.09    4.04   16.40 ^ u_pad_vid_clk.u_cell/pad (sg13g2_IOPadOut30mA)
                      2.19   slack (MET)

Over all 20 pins ``vid_data`` keeps 1.96 ns of setup slack and 3.16 ns of hold slack at the slow corner, and 1.50 and
4.37 ns at the fast corner.

OpenSTA's pulse-width report in the functional mode came back empty, as it does for clocks that an exception starts
from. In shift it reports ``u_core.u_stagger.ring[2]_reg/CLK`` low for 15.91 ns against 0.28 ns (slow).

What the project can change
---------------------------

Each change was tried in the STA session above, on run I's database and SPEF, and read at the slow corner.
``core_clk`` high time is the largest over its register clock pins.

.. list-table::
   :header-rows: 1

   * - Change
     - Pad's falling less rising delay
     - ``core_clk`` high
     - ``vid_clk`` high
     - Core latency (ns)
   * - none (``sg13g2_buf_4`` driver, 0.41 ns falling edge at the pad)
     - 0.660 ns
     - 58.7%
     - 43.9%
     - 2.926 to 3.268
   * - board driver ``sg13g2_buf_8`` (0.22 ns)
     - 0.582 ns
     - 58.2%
     - 44.3%
     - 2.786 to 3.127
   * - board driver ``sg13g2_buf_16`` (0.13 ns)
     - 0.563 ns
     - 58.1%
     - 44.3%
     - 2.710 to 3.052
   * - board driver ``sg13g2_buf_2`` (0.79 ns)
     - 0.841 ns
     - 60.2%
     - 42.9%
     - 3.186 to 3.528
   * - board driver ``sg13g2_buf_1`` (1.56 ns)
     - 1.254 ns
     - 63.7%
     - 40.7%
     - 3.718 to 4.060
   * - ``clkbuf_trunk`` as ``sg13g2_buf_8``
     - 0.656 ns
     - 58.6%
     - 43.9%
     - 2.984 to 3.325
   * - ``clkbuf_trunk`` as ``sg13g2_buf_4``
     - 0.654 ns
     - 57.8%
     - 43.9%
     - 3.179 to 3.520
   * - ``clkbuf_trunk`` as ``sg13g2_buf_2``
     - 0.653 ns
     - 57.6%
     - 43.9%
     - 3.478 to 3.817

An ideal input edge at the clock pins (``set_input_transition`` in place of the driver) gives 58.3% at 0.13 ns, 60.6%
at 0.67 ns, 64.7% at 1.33 ns and 72.7% at 2.67 ns (10 to 90% at the pad). The table of these is in the Integration
notes (Board clocks).

- **Pad load.** The trunk's first buffer loads the pad with 0.02 pF of its 0.05 pF, and a smaller cell takes 0.004 ns
  from the pad's gap. The pad's delay rises and falls alike with load. The smaller cells lower the high time only by
  their own uneven delays, and they cost insertion: a buf_4 puts the core clock at 3.520 ns, over the 3.5 ns limit. The
  trunk stays a buf_16, and ``flow/cts.tcl`` is unchanged.
- **Board edge.** The SDC's driver stands for a 0.41 ns falling edge, and a faster one gains at most 0.6 points. A
  slower one costs about 1.5 points of core clock high time for every extra 0.25 ns. The driver is the one sign-off's
  port rules name for every pin, clocks included, so the SDC keeps it. Its comment now says what edge it stands for,
  and the Integration notes hold the board to edges of at most 0.5 ns and 45 to 55% duty at the pins.
- **Tree.** The tree's own spread is -0.04 to +0.10 ns, so no tree cell change is worth making.

Not done
--------

- No change to the chip was built or signed off, so no new run exists. Every figure is run I's.
- The pad's gap could be offset inside the chip by a stage whose rising delay is longer than its falling one. The
  gap is 0.66 ns at the slow corner and 0.27 ns at the fast corner, so a fixed offset would overshoot at the fast
  corner. It was not tried.
- The receiver's own limits on ``vid_clk`` high and low time are not known to us. The Integration notes give the
  range it sees.
- The typical corner was not measured.
