Test clock balance on the extraction
====================================

The tree stage balances the test inputs of the two clock muxes (``u_core.u_in_clk_mux.u_cell/A1`` and
``u_core.u_vid_clk_mux.u_cell/A1``) against the core registers in the capture mode, at the slow corner on the
placement estimate. In run G the video registers ended 0.09 ns after the latest core register once extracted. We
measured how far the balance moves in run I (4fb66de) and added a check with a correction to the ECO stage.

Measurement
-----------

``flow/test_clock.tcl`` reads a database with one SPEF per corner (or the placement estimate) and the scenes
``func_slow``, ``func_fast``, ``capture_slow`` and ``capture_fast``, with the project's constraints and derates. For
the core registers (the 3,714 register and macro clock pins below the four taps) and for the registers behind each
mux (362 ingress, 123 video) it takes the latest rising clock arrival at each pin, as the tree stage does, and prints
the earliest, middle and latest. The offset is the middle of a mux's registers minus the middle of the core
registers, in the capture mode. The core clock in the functional mode reaches the core registers at the same times as
the test clock in the capture mode on every input below (the same tree), so it is given once.

We ran it on run I's tree-stage database (placement estimate), its route stage (``5_route.odb`` with
``5_route.spef``, capacitance scaled by 1.12 and 0.88 as the ECO stage does), the ECO stage's input (``5_antenna.odb``
with the ECO stage's own first extraction) and the final database with sign-off's parasitics.

.. list-table:: Run I (4fb66de), capture mode, ns; core registers earliest / middle / latest, mux offsets
   :header-rows: 1

   * - Parasitics
     - Corner
     - Core registers
     - Ingress mux offset
     - Video mux offset
     - Mean of the corners, ingress / video
   * - Tree stage, placement estimate
     - slow
     - 3.366 / 3.532 / 3.699
     - +0.009
     - +0.021
     - -0.070 / -0.081
   * -
     - fast
     - 1.672 / 1.908 / 2.143
     - -0.148
     - -0.182
     -
   * - Route stage extraction
     - slow
     - 3.074 / 3.254 / 3.434
     - -0.069
     - +0.124
     - -0.078 / +0.026
   * -
     - fast
     - 1.322 / 1.474 / 1.627
     - -0.086
     - -0.072
     -
   * - ECO stage input, first extraction
     - slow
     - 3.075 / 3.255 / 3.435
     - -0.071
     - +0.125
     - -0.067 / +0.038
   * -
     - fast
     - 1.323 / 1.451 / 1.579
     - -0.063
     - -0.048
     -
   * - Sign-off extraction, final database
     - slow
     - 3.072 / 3.252 / 3.431
     - -0.071
     - +0.128
     - -0.067 / +0.041
   * -
     - fast
     - 1.321 / 1.449 / 1.577
     - -0.063
     - -0.047
     -

At the slow corner, where the tree stage sets it, the balance moved by -0.08 ns (ingress) and +0.10 ns (video)
between the placement estimate and the route stage's extraction, and the ECO stage and sign-off changed it by no more
than 0.004 ns after that. At the fast corner the estimate had both muxes 0.15 to 0.18 ns early, and the extraction
0.05 to 0.09 ns early. The delay cells on the mux inputs are slower against the wires at the slow corner than at the
fast one, so a mux's offset differs between the corners by up to 0.17 ns (video), which no delay cell can remove.

The delay chains in front of the test inputs, on the ECO stage's input (delay of each cell, slow / fast):

.. code-block:: text

   ingress  clkbuf_delay20456 buf_2 0.161/0.066  clkbuf_delay20455 dlygate4sd3_1 0.588/0.257
            clkbuf_delay20493 buf_2 0.117/0.047  clkbuf_delay20514 buf_2 0.103/0.044
   video    clkbuf_delay20454 buf_2 0.153/0.058  clkbuf_delay20453 buf_2 0.102/0.043
            clkbuf_delay20513 buf_2 0.099/0.042  clkbuf_delay20512 dlygate4sd1_1 0.212/0.087
            clkbuf_delay20515 buf_2 0.112/0.046  clkbuf_delay20516 buf_2 0.103/0.044

Check in the ECO stage
----------------------

After its first extraction the ECO stage writes its database, runs ``flow/test_clock.tcl`` on it with its own scaled
SPEF files and prints each mux's offsets to ``6_eco.rpt``. The figure held is the mean of the two corners, within
0.05 ns, for these reasons:

- A delay cell shifts both corners the same way, so only the mean can be steered. Holding the slow corner alone would
  have taken about 0.12 ns out of the video chain, and at the chain's slow-to-fast ratio of about 2.3 some 0.05 ns at
  the fast corner, leaving the video registers near -0.10 ns there (estimate, not run).
- One buf_2 beside the mux adds about 0.075 ns to the mean (0.10 / 0.045 ns), so a band of plus or minus 0.05 ns can
  always be reached with whole cells and the correction cannot swing across it.
- The drift to be caught is 0.07 to 0.10 ns (runs G and I), above the band.

Where a mux is outside the band, the stage picks, one edit at a time, the change that brings the mean nearest zero: a
buf_2, dlygate4sd1_1 or dlygate4sd3_1 added in front of the test input, or a chain cell removed or given one of those
masters (mean delays 0.075, 0.15 and 0.42 ns). The chain's first cell, on the north stop net, is not changed. The
changed nets are routed again by the stage's own incremental route, the block is extracted again and the figures are
printed again, in at most two rounds (``TEST_CLOCK_ROUNDS``). No wider rule is added. The figures are printed once more
on the final extraction.

Test on run I's ECO input
-------------------------

The ECO stage ran on a copy of run I's ``5_antenna.odb`` in our own build folder, at two threads.

With the stage's own tolerance (the flow of ``1c3e262`` with an earlier wording of the round's label; ``86db9ac``
only moves the round after the stage's log reset), the ingress mux was outside the band and one resize brought it in. The incremental route took the two changed nets
from 3 markers to none, without DRT-0206. From ``6_eco.rpt``:

.. code-block:: text

   routed, extracted               0.175   -0.015   -0.015    0.029       44/1        1/0        4        0
   test clock routed, extracted: u_core.u_in_clk_mux.u_cell/A1 slow -0.071 fast -0.063 centre -0.067 ns (tolerance 0.050)
   test clock routed, extracted: u_core.u_vid_clk_mux.u_cell/A1 slow +0.125 fast -0.048 centre +0.038 ns (tolerance 0.050)
   test clock: sg13g2_buf_2 clkbuf_delay20514 made sg13g2_dlygate4sd1_1, +0.075 ns, centre offset +0.008 ns expected
   test clock round 1: 2 changed nets and 0 others at markers routed again
   test clock round 1, routed      0.175   -0.015   -0.015    0.029       44/1        1/0        4        0
   test clock test clock round 1: u_core.u_in_clk_mux.u_cell/A1 slow +0.052 fast -0.016 centre +0.018 ns (tolerance 0.050)
   test clock test clock round 1: u_core.u_vid_clk_mux.u_cell/A1 slow +0.125 fast -0.048 centre +0.038 ns (tolerance 0.050)
   ...
   after the ECO, extracted        0.176    0.057    0.057    0.061        0/0        0/0        0        0
   test clock after the ECO: u_core.u_in_clk_mux.u_cell/A1 slow +0.052 fast -0.016 centre +0.018 ns (tolerance 0.050)
   test clock after the ECO: u_core.u_vid_clk_mux.u_cell/A1 slow +0.127 fast -0.047 centre +0.040 ns (tolerance 0.050)

The resize added 0.085 ns to the mean (0.123 ns slow, 0.047 ns fast) where the table expected 0.075 ns.

.. list-table:: ECO stage on run I's input, end of the stage
   :header-rows: 1

   * - Figure
     - Run I's ECO stage (8 threads)
     - With the check (2 threads)
   * - Setup, func slow (ns)
     - 0.177
     - 0.176
   * - Hold, func / capture / shift fast (ns)
     - 0.062 / 0.062 / 0.062
     - 0.057 / 0.057 / 0.061
   * - Ingress mux offset, slow / fast (ns)
     - -0.071 / -0.063 (sign-off)
     - +0.052 / -0.016
   * - Antenna rounds, router markers at the end
     - 3, 0
     - 2, 0
   * - Run time (s)
     - 711
     - 1,639

The hold figure ends 5 ps lower than in run I, still above the 0.05 ns that sign-off must read. We did not trace which
path it is, nor run the finish stage or sign-off on this database.

With ``TEST_CLOCK_TOLERANCE=0`` the same input was pushed through every round. On ``86db9ac`` the removal stopped at
ODB-0370, since it reconnected the input of a held delay cell. That was mended in ``35e6a20``, which then gave:

.. code-block:: text

   test clock: sg13g2_buf_2 clkbuf_delay20514 made sg13g2_dlygate4sd1_1, +0.075 ns, centre offset +0.008 ns expected
   test clock: sg13g2_buf_2 clkbuf_delay20513 removed, -0.071 ns, centre offset -0.032 ns expected
   test clock round 1: 3 changed nets and 0 others at markers routed again
   test clock round 1, routed      0.175   -0.015   -0.015    0.029       44/1        1/0        4        0
   test clock round 1: u_core.u_in_clk_mux.u_cell/A1 slow +0.052 fast -0.016 centre +0.018 ns (tolerance 0.000)
   test clock round 1: u_core.u_vid_clk_mux.u_cell/A1 slow +0.024 fast -0.091 centre -0.034 ns (tolerance 0.000)
   ...
   after the ECO, extracted        0.177    0.056    0.056    0.062        0/0        0/0        0        0
   test clock after the ECO: u_core.u_in_clk_mux.u_cell/A1 slow +0.052 fast -0.016 centre +0.018 ns (tolerance 0.000)
   test clock after the ECO: u_core.u_vid_clk_mux.u_cell/A1 slow +0.025 fast -0.091 centre -0.033 ns (tolerance 0.000)

In the second round no edit brought either mux nearer zero, so the round put the fill back and stopped without a
route. The rest of the stage ran as before (1,667 s), and its detailed routes ended with no markers. The removal
moved the video mux's mean by what the chain's figures gave (-0.072 against -0.071 ns expected). Its fast offset went
to -0.091 ns, since the removal took 0.101 ns from the slow corner and 0.043 ns from the fast one.

The path that adds a cell was not reached on run I's input. It was run once on its own
(``build/tests/test_clock_add.tcl`` in our build folder, not in the repository): ``balance_test_input`` taken from
``flow/eco.tcl`` and given a mean offset of -0.30 ns on the ingress mux of run I's ECO input. It added one
dlygate4sd3_1 (``eco_test_delay_1``) between the chain's last cell and the test input, on a net of its own. On the placement estimate the mux's offsets went from -0.007 / -0.155
to +0.592 / +0.105 ns, a mean of +0.430 ns against the 0.42 ns expected. This database was not routed.

The edits are chosen one at a time. Given -0.30 ns and a chain without removable cells, the stage took the
dlygate4sd3_1 and stopped at +0.12 ns, where two dlygate4sd1_1 would have reached zero. On run I's chains a buf_2
can be removed after such an overshoot.

A measurement that cannot run stops the stage: with a SPEF file missing, ``flow/test_clock.tcl`` exits with 1
(``cannot read file``), and the stage's ``exec`` fails on it.

Not done
--------

- The finish stage, sign-off and the clock tree report were not run on either test database.
- The path that adds a cell was not routed. An add can overshoot where the chain has no cell to remove.
- The hold figure that ends 5 ps below run I's was not traced to its path.
- The tree stage still balances at the slow corner only, and on its estimate the fast offsets were -0.15 and -0.18 ns.
  Balancing there on the mean of the corners was not tried (the tree stage was left as it is).
