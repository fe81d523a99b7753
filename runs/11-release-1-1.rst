Release 1.1: clock tree, read-data slew, hold margin and fill time
===================================================================

Release 1.0 (run E, ``6a114bd``) missed three clock figures of the specification on sign-off's extraction: core clock
insertion 3.861 ns (limit 3.5 ns), skew 0.853 ns for the core clock and 1.033 ns for the test clock (limit 0.6 ns),
and clock-pin slew of 183 ps on 7 pins at the typical corner (limit 150 ps). Four SRAM read-data pins were over
their 1 ns slew limit. This record holds the tries made on run F's placement (run F rebuilt run E exactly), the
changes that followed, runs G and H, and run I, the clean ``make signoff`` of release 1.1.

Clock tree
----------

Run E's causes, read from run F's route-stage extraction and its tree-stage log:

- The pad net crossed 1,309 um to the first trunk buffer, with 0.70 ns of slew at the pad's output. The trunk went
  from stop to stop in buf_16 stages of 1,450 to 1,680 um on Metal3 to Metal5, so the middle band's taps were a
  stage and 1,000 um of wire after the north ones. Pad and trunk took 1.86 ns at the slow corner.
- One tree below each clock gate. ``u_unpack``'s write gate reached registers over 1,205 um, and its registers sat
  1.0 ns below the gate. The tree stage then delayed every other branch up to the deepest (127 delay cells, up to
  0.93 ns each).
- The test inputs of the clock muxes were balanced through the functional input's latency, and the video registers
  took the test clock 0.5 to 1.0 ns before the latest core register.

Four structures were built on run F's placement (``3_scan.odb``). The builder's arguments, leaf size and buffer
distance are the same in all four.

- **Release 1.0.** Trunk from stop to stop, one tree below each gate, 150 um leaf spread cut.
- **A.** A buf_16 in the core row nearest the pad, one trunk net down the spine to a stop buffer in each band gap,
  and a relay buffer beside the north stop for the middle band, with a wide rule (0.6 um, double spacing) on those
  nets. Clock gates at the centre of their registers, copied for each group of registers more than 400 um apart
  (90 copies). The 100 um leaf reach on every leaf. Tree-stage balancing as in release 1.0.
- **A2.** A, with the tap latencies corrected for the trunk's wide wires (the placement estimate gives every clock wire
  the platform's clock resistance), and the mux test inputs balanced in the capture mode.
- **B.** The builder grows the whole core clock from the pad, with its own balancing across gates, and the gates
  placed and copied as in A.

.. list-table:: Core clock at the slow corner (ns); tree stage on the placement estimate, route stage on its nominal extraction
   :header-rows: 1

   * - Structure
     - Tree stage
     - Delay cells
     - Route stage
     - Route stage, fast
     - Test clock skew, slow / fast
     - Setup at route stage
   * - Release 1.0 (run F)
     - 3.101 to 3.603
     - 127
     - 2.911 to 3.742 (0.832)
     - 1.302 to 1.950 (0.648)
     - 1.012 / 0.726
     - -0.221
   * - A
     - 3.357 to 3.707
     - 297
     - 2.699 to 3.052 (0.353)
     - 1.233 to 1.538 (0.306)
     - 0.575 / 0.442
     - +0.058
   * - A2
     - 3.207 to 3.778
     - 292
     - 2.604 to 3.296 (0.693)
     - 1.171 to 1.789 (0.618)
     - 0.693 / 0.618
     - -0.209
   * - B
     - 3.953 to 4.229
     - 808
     - not routed
     - not routed
     - 0.604 (tree stage)
     - not routed

The route-stage figures come from ``scripts/clock_tree_report.tcl`` with the route stage's own SPEF for both corners,
so the fast corner there uses nominal capacitance. A's clock pins reached at most 65 ps of slew at the typical corner
on that extraction (0 over 150 ps).

A took the pad and trunk from 1.86 to about 1.36 ns at the middle taps and kept every band within 0.35 ns. A2's
correction assumed the wide trunk to be faster than it routed: the relay net took 1,814 um with a detour, the stop
nets stayed on Metal2 and Metal3, and the middle band came out 0.4 ns after the north one. The correction was
dropped. B gave each gate's tree its own balance against the pad, and its delay cells (808) lifted every register to
4.2 ns. It was not routed, since it was 0.7 ns over the limit on the estimate. A went forward, with A2's
capture-mode balancing of the mux test inputs, since A's video registers were still 0.22 ns before the earliest core
register in the test modes.

Pictures (``flow/picture.py`` with its clock overlay: trunk buffers red, tree buffers black, gates magenta):
``clock/tree-release-1-0.png``, ``clock/tree-a.png``, ``clock/tree-a2.png`` (route stage) and ``clock/tree-b.png``
(tree stage). Worst setup endpoints of the core clock at the route stage (slow, nominal extraction):

.. code-block:: text

   A   u_core.u_pbuf.u_bank_a3.u_macro/A_DIN[42]                          0.06 (MET)
       u_core.u_lift.g_line_rdata[2].rdata_q[28]_reg/D                    0.09 (MET)
       u_core.u_pbuf.g_bank_clock[1].g_macro_clock[0].captured[37]_reg/D  0.10 (MET)
   A2  u_core.u_pbuf.u_bank_b2.u_macro/A_DIN[53]                         -0.21 (VIOLATED)
       u_core.u_pbuf.u_bank_a3.u_macro/A_DIN[42]                         -0.09 (VIOLATED)
       u_core.u_pbuf.g_bank_clock[1].g_macro_clock[3].captured[11]_reg/D -0.03 (VIOLATED)

SRAM read data
--------------

Three tries stand for this class. Release 1.0 left the read-data nets as placed: the capture registers lay 594 to
1,118 um from 12 of the 13 macros, and sign-off found 4 pins over 1 ns (worst ``u_bank_b0`` ``A_DOUT[36]``, 1.113
ns). Trial 3 of run E buffered the pins and left 9 over (``runs/10-run-e.rst``). The third try moves each read-data
pin's capture registers level with the pin, 52 um out from the macro edge, after global placement and before the
repair, and legalizes them in place (``place-capture-beside.png`` in ``sram/``). On run F's netlist it took every
capture register within 57 to 78 um of its pin and the worst read-data slew to 0.088 ns at the slow corner, and the
route stage's setup from -0.221 to +0.700 ns. The ECO stage now checks the read-data pins against the macro's 1 ns
limit and moves the loads of any pin over it. Seen to fail on run F's ECO database: the new check listed the 4 pins
that sign-off lists, where the old one listed none.

Hold margin
-----------

Run F's ECO repaired hold to 0.05 ns and sign-off read +0.035 ns. The ECO's extraction and sign-off's are the same
files apart from the date line. The gap lay in the repair's view: nets that the repair changes are estimated from
placement with the platform's nominal capacitance in every scene, 14% above the extraction's at the fast corner. A
hold buffer unloaded ``u_lift.line_upper_q[3]``, and ``u_line3`` ``A_DIN[60]`` read +0.084 ns in the repair and +0.037
ns once routed. With the estimate scaled as the extraction is, a rerun of run F's ECO ended at +0.049 ns at sign-off
(slack check only). The antenna rounds after the last extraction take about 2 ps, so the ECO now repairs to 0.06 ns.

Fill run time
-------------

The finish stage took 1,721 s in run F and 4,979 s in a later clean run of the same commit, nearly all in
``flow/seal_fill.py``. The fill now runs in tiles on the flow's thread count. On run F's ``final.def`` it took 81 s at
8 threads, and every fill layer equalled run F's GDS under XOR (0 polygons, 0 area).

Shift activity
--------------

The shift power window now opens after 600 shifts of a 3,600-edge burst, so every chain holds only random data while
power is counted. On run F's layout the scan flip-flops toggled 1.006 times as often as in the shift simulation
(0.895 before), shift power rose from 17.9 to 19.1 mW and the shift IR drop stayed at 0.14%.

Run G (stopped)
---------------

Run G was ``make signoff THREADS=8`` from a fresh clone of ``4861f65``, with tree A, the capture-mode balancing of the mux test inputs, the
capture registers beside the SRAMs, the hold estimate's scaling and the tiled fill. Its trunk nets still had the
wide rule. The route stage met every figure it reports:

.. code-block:: text

   global route     overflow      0  setup WNS  -0.350 ns  hold WNS  -0.037 ns
   timing repaired  overflow      0  setup WNS   0.136 ns  hold WNS   0.150 ns
   detailed route DRC markers 0
   setup WNS extracted          0.665 ns
   hold WNS extracted          -0.117 ns

On the route stage's extraction the core clock reached its registers at 2.618 to 3.108 ns at the slow corner (skew
0.490 ns) and 1.244 to 1.437 ns at the fast one, and the test clock at 2.618 to 3.200 ns (0.582 ns): the capture-mode
balancing now put the video registers 0.09 ns after the latest core register, where tree A had them 0.22 ns before
the earliest.

The ECO stage then stopped in its first incremental detailed route:

.. code-block:: text

   Error: clknet_relay_north 1 pin not visited #guides = 21
   Error: clknet_trunk 3 pin not visited #guides = 47
   Error: clknet_delay20454 1 pin not visited #guides = 4
   [ERROR DRT-0206] checkConnectivity error.

The three nets are the ones that carried the wide rule (the delay net took it from the stop net that the tree stage
split). None of them had been stripped for rerouting: the router could not read their routed wires. The wide rule
was dropped from the tree stage (``a4d8e2f``), and the release run started again from a fresh clone.

Run H
-----

Run H was ``make signoff THREADS=8`` from a fresh clone of ``a4d8e2f``: run G's flow without the trunk's wide rule.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run F wall time (s)
     - Run H wall time (s)
   * - place
     - 164
     - 129
   * - tree
     - 192
     - 194
   * - route
     - 915
     - 633
   * - antenna
     - 159
     - 138
   * - ECO
     - 847
     - 701
   * - finish (fill)
     - 1,721
     - 75

The route stage ended with 0 global-route overflow, 0 router markers, setup +0.734 ns and hold -0.021 ns on its own
extraction. The ECO stage's report:

.. code-block:: text

                                   setup     hold     hold     hold  slew pins   cap pins  antenna   router
                                    func     func  capture    shift  slow/fast  slow/fast     nets  markers
   routed, extracted               0.175   -0.015   -0.015    0.029       44/1        1/0        4        0
   timing round 1, routed          0.177    0.062    0.062    0.062        0/0        0/0        9        0
   antenna round 3, routed         0.177    0.062    0.062    0.062        0/0        0/0        0        0
   after the ECO, extracted        0.177    0.062    0.062    0.062        0/0        0/0        0        0

Its ``signoff run`` passed every check but the record:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  clocks       18 of 18 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   FAIL  record       19 of 20 items passed
           fail wire_length_um: 5.6979e+06, recorded as 5.9888e+06 (within 1.2e+05)
   SIGNOFF FAIL rotorua_vdec (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``scripts/clock_tree_report.tcl`` on sign-off's extraction gave CLOCK TREE PASS:

.. code-block:: text

   mode func    slow clock core_clk   sinks  3714 latency  2.926 ..  3.268 ns skew  0.342 ns
   mode func    fast clock core_clk   sinks  3714 latency  1.258 ..  1.502 ns skew  0.244 ns
   mode shift   slow clock test_clk   sinks  4199 latency  2.926 ..  3.283 ns skew  0.357 ns
   mode capture fast clock test_clk   sinks  4199 latency  1.258 ..  1.502 ns skew  0.244 ns
   mode func    slow clock in_clk     sinks   362 latency  1.659 ..  1.731 ns skew  0.072 ns
   mode func    slow clock vid_refclk sinks   123 latency  2.518 ..  2.648 ns skew  0.130 ns

``scripts/antenna_strict.sh`` on its GDS found 118 markers, worst ratio 196.3, none over 220. The shift power run
gave 19.3 mW and 0.10% (1.20 mV) of IR drop. ``4fb66de`` renews the record from this build with
``signoff run --only design,bench,size,placement,slack,exceptions,routing,goals,constrained,sdc,power --record``.

Run I (release 1.1)
-------------------

Run I was ``make signoff THREADS=8`` from a fresh clone of ``4fb66de`` with an empty ``build/``. Its flow, RTL, constraints and sign-off configuration are run H's, and
only the record differs. It rebuilt run H's layout: the tree and route reports and ``final.def`` are identical, and
every figure of sign-off's report is equal but the bench's run time. Its sign-off:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rotorua_vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  power        5 of 5 items passed, 164 s
   PASS  ir           2 of 2 items passed, 275 s

The project's scripts in run I's ``make signoff`` (exit 0 after 7,223 s, 18.9 GB at its peak): IR MAPS PASS, SCAN
SHIFT PASS at the slow and fast corners (chains of 511 to 518 flip-flops, 0 of 257 pattern bits wrong in each, and
the flush pattern), CLOCK TREE PASS (the figures of run H above), HOLD BUFFERS PASS (438 cells, 1.17% of the
standard-cell area) and UTILIZATION PASS (53.9%). Run afterwards on its build: SCAN GROUPS PASS (37.2%, 37.7%, 25.1%
of 4,121 scan flip-flops behind 142 clock gates), ``scripts/antenna_strict.sh`` on its GDS (118 markers, worst ratio
196.3, none over 220), SHIFT ACTIVITY PASS (ratio 1.006, 0.169 to 0.171 toggles an edge in each quarter of the
chains), and the pad order and scan tables regenerated (62 lockup latches, 1,554 cycles for a full load).
