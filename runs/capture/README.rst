Capture simulation on run I
===========================

We ran the capture simulation (specification, Capture simulation) on the final netlist of run I (4fb66de) with
``scripts/scan_capture.sh`` at commit ca678ba, with the variables that ``make scan-capture`` sets for run I's build
folder, four threads and an output folder of its own. It took the netlist and cell models of run I's shift simulation. The phases came from run I's
final database and sign-off parasitics, 4,328 clock pins and 7,735 data and enable inputs at each corner.

Results
-------

.. list-table:: 16 patterns, every scan flip-flop compared with the ideal run
   :header-rows: 1

   * - Corner
     - Captures compared
     - Mismatches
     - Group boundaries crossed
     - Boundary flip-flops that changed
     - Lockup latches changed, both values, crossed
   * - slow (slow_1p08V_125C)
     - 65,936
     - 0
     - 5 of 5
     - 896 of 1,584
     - 53, 60, 62 of 62
   * - fast (fast_1p32V_m40C)
     - 65,936
     - 0
     - 5 of 5
     - 896 of 1,584
     - 53, 60, 62 of 62

The boundaries are A to B, A to C, B to A, B to C and C to A. No path runs from group C into group B. In each
pattern 552 to 969 of the 4,121 scan flip-flops captured a bit other than the one loaded, 154 to 313 of them on a
group boundary, and 8 to 18 lockup latches passed on a new bit. Nine latches never changed at a capture, because
they follow a FIFO entry or a counter whose enable a random state seldom sets (for example
``u_core.u_in_fifo.memory[23][8]_reg``), but each of them carried both values. Two latches carried only 0, because
the flip-flops before them (``u_core.u_pbuf.read_issued[6]_reg`` and ``u_core.u_out.u_raster.vid_data[0]_reg``)
captured 0 in every pattern, and both changed at a capture.

.. code-block:: text

   slow: 16 patterns, 65936 flip-flop captures compared, 0 mismatches
   slow: group boundaries crossed 5 of 5 (A>B, A>C, B>A, B>C, C>A), boundary flip-flops that changed at capture 896 of 1584
   slow: lockup latches whose bit changed at capture 53 of 62, that carried both values after capture 60, crossed either way 62 of 62
   fast: 16 patterns, 65936 flip-flop captures compared, 0 mismatches
   run time 995 s, 16 patterns in 1 parts per run, 4 threads
   SCAN CAPTURE PASS

Run time
--------

The whole run took 995 s with four threads on a machine shared with other flow runs. Verilator took 236 s to
convert the netlist and 405 s to build it, and the ideal, slow and fast simulations took 204, 328 and 295 s side by
side. A first build that let Verilator join its files into one per build job took 1,418 s, because gcc spent over
20 minutes on a single joined file, so the script builds file by file. The run was not repeated with eight threads,
which split each corner's patterns in two (the failing run below split them that way and simulated in 173 s).

Failing run
-----------

``make scan-capture-late`` with run I's build folder moved the clock pins of group B's 1,554 scan flip-flops 2 ns
later on the fast corner's phases and compared with the ideal run. Every wrong bit was captured by a flip-flop of
group B reached from group A (967 from groups A and B, 80 from group A alone), so the failure is the hold race
between the groups that the check is there to find.

.. code-block:: text

   late phases: 1554 clock pins of group B moved by 2.000 ns, written to build/capture/phases_late.tsv
         0   4121          99      678               250               12
     pattern 0 chain 3 flip-flop 0 u_core.u_bpc.window[13]_reg (group B, launched from AB): captured 1, expected 0
   late: 16 patterns, 65936 flip-flop captures compared, 1047 mismatches
   FAIL: late captured 1047 bits other than the ideal run
   SCAN CAPTURE FAIL: captured bits differ from the ideal run or the patterns miss a boundary
   SCAN CAPTURE FAIL

Shorter delays of group B, with 8 patterns each, put the failure between 0.1 and 0.25 ns. The timer's worst hold
slack in the same setup (capture constraints with ``scan_en`` released, no derates) is 0.128 ns at the fast corner,
over every path and not only those into group B.

.. list-table:: Group B late at the fast corner, run I
   :header-rows: 1

   * - Delay (ns)
     - Patterns
     - Mismatches
     - Result
   * - 0.1
     - 8
     - 0
     - SCAN CAPTURE PASS
   * - 0.25
     - 8
     - 167
     - SCAN CAPTURE FAIL
   * - 0.5
     - 8
     - 451
     - SCAN CAPTURE FAIL
   * - 2.0
     - 16
     - 1,047
     - SCAN CAPTURE FAIL

Not checked
-----------

- The full ``make signoff`` with the capture line was not run.
- The shifts outside the phased rounds ran with zero delays, and the expected bits come from the netlist on ideal
  clocks, not from the RTL.
