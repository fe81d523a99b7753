Release 1.2: spare cells, utilization band, capture simulation and duty cycle
============================================================================

Release 1.1 (run I, ``4fb66de``) had no spare cells, so a late functional fix would have needed new base masks. This
release adds 27 spare islands for a metal-only ECO, holds utilization to the specification's band of 53% within one
point, simulates capture on the final netlist, measures the clocks' duty cycle, and checks the test-clock balance
again on the ECO stage's extraction. Two whole runs were made:

- run J, ``make signoff THREADS=8`` from a fresh clone of ``d2fc68a`` with an empty ``build/``, the first run of the
  whole flow with every change;
- run K, the same from a fresh clone of ``f28eef3``, which differs from ``d2fc68a`` only in documents, run records and
  the record renewed from run J's build. Run K is the release run.

Area and the band
-----------------

The spares add 4,507 um2 (0.1 point), and run I stood at 53.94%, 0.06 point under the band's top. The room came from
the tie cells. Run I's place stage put one tie cell beside every tied SRAM pin (the BIST, mask and delay pins), 2,546
of its 3,577 tie cells, and the placer spread them away from the crowded macro edges. Neighbouring pins of one macro
that hold the same value now share a tie cell, up to 8 pins within 40 um along the edge. That removed 2,116 tie cells,
and with them 22% of the signal wire (5.70 to 4.42 mm), since the single-pin tie nets had been pulled up to hundreds
of microns from their pins. The tree's balancing and the repair buffers, which the issue named, were left as they
were: the ties alone gave the room.

Area by class from ``scripts/area_classes.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Class
     - Run I cells
     - Run I area (um2)
     - Run J cells
     - Run J area (um2)
   * - logic
     - 20,962
     - 178,424
     - 20,965
     - 178,528
   * - scan
     - 4,191
     - 264,296
     - 4,191
     - 264,304
   * - tie cells
     - 3,577
     - 25,960
     - 1,461
     - 10,603
   * - clock trees
     - 1,641
     - 55,807
     - 1,628
     - 56,056
   * - clock-tree delay cells
     - 310
     - 3,331
     - 387
     - 4,233
   * - repair buffers
     - 6,863
     - 70,274
     - 6,920
     - 73,666
   * - antenna cells
     - 770
     - 4,191
     - 393
     - 2,139
   * - hold buffers
     - 438
     - 7,160
     - 545
     - 8,898
   * - spares
     - 0
     - 0
     - 378
     - 4,507
   * - all cells
     - 38,752
     - 609,444
     - 36,868
     - 602,934
   * - utilization
     -
     - 53.94%
     -
     - 53.79%

Half of the SRAM-input antenna cells went with the ties, since a shared tie net protects its pins once. The tree
gained 77 delay cells, most of them in front of the 27 spare flip-flops, which hang on the ungated core clock and are
delayed to the gated registers' latency. Hold buffers rose by 107 cells, to 1.48% of the cell area.

Spares through the flow
-----------------------

The tree stage hangs each spare flip-flop on a leaf of the core tree and stops unless every spare is as planned. Its
log in run K (lines 7,471 to 7,492 of ``4_cts.log``):

::

    spare flip-flop spare_01_flop (sg13g2_dfrbpq_1): leaf clknet_delay20642 of clkbuf_delay20643, 11 buffers below the core clock pad
    spare flip-flop spare_02_flop (sg13g2_dfrbpq_1): leaf clknet_delay20361 of clkbuf_delay20362, 13 buffers below the core clock pad
    ...
    spare cells: 378 present as planned in 27 islands, gates and ties dont_touch
    spare flip-flops: 27 present and unresized (sg13g2_dfrbpq_1 27), each on a leaf of the core clock tree (27 leaves)

The ECO stage checks the plan again before it writes its database (``spare cells: 378 present as planned`` in its
report). The final netlist view holds every spare (``build/views/rotorua_vdec.v``), and sign-off's LVS, equivalence
and structure checks passed on it.

Stages of run J
---------------

The place stage's estimate had no global-route overflow (run I: 1 edge) and 4.58 mm of wire (run I: 5.94 mm). The
route stage ended with 0 overflow, 0 router markers, setup -0.028 ns and hold +0.038 ns on its own extraction. The
ECO stage's report:

.. code-block:: text

                                   setup     hold     hold     hold  slew pins   cap pins  antenna   router
                                    func     func  capture    shift  slow/fast  slow/fast     nets  markers
   routed, extracted              -0.740    0.027    0.027    0.107       23/0        0/0        5        0
   test clock routed, extracted: u_core.u_in_clk_mux.u_cell/A1 slow +0.082 fast +0.005 centre +0.044 ns (tolerance 0.050)
   test clock routed, extracted: u_core.u_vid_clk_mux.u_cell/A1 slow +0.115 fast +0.000 centre +0.058 ns (tolerance 0.050)
   test clock: sg13g2_buf_2 clkbuf_delay20713 removed, -0.073 ns, centre offset -0.016 ns expected
   test clock round 1, routed     -0.740    0.027    0.027    0.082       23/0        0/0        5        0
   timing round 1, routed         -0.263    0.058    0.058    0.082        0/0        0/0        7        0
   timing round 2, routed          0.130    0.060    0.060    0.082        0/0        0/0        7        0
   antenna round 3, routed         0.130    0.060    0.060    0.082        0/0        0/0        0        0
   spare cells: 378 present as planned
   after the ECO, extracted        0.132    0.051    0.051    0.082        0/0        0/0        0        0

The test-clock check moved the video mux's test input from +0.058 to -0.021 ns (mean of the corners) with one buffer
taken out. The ingress mux stayed at +0.043 ns, inside its tolerance.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run I wall time (s)
     - Run J wall time (s)
   * - place
     - 135
     - 99
   * - tree
     - 229
     - 201
   * - route
     - 617
     - 460
   * - antenna
     - 144
     - 105
   * - ECO
     - 714
     - 894
   * - finish (fill)
     - 91
     - 65

Sign-off and the project's scripts on run J
-------------------------------------------

Run J's ``signoff run`` ended SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, levels, faults). Its record
check compared the record renewed from its own build, because the renewal was written into the run's clone while the
run went on, so run J's pass on the record is not a clean one. Run K's is. The shift-mode power and IR run passed.
Run J's make target was stopped at the start of its shift simulation, and its capture simulation was started by
hand while run K was in its ECO stage. Verilator's conversion of the netlist grew past 38 GB, the machine had 2 GB
left beside run K's ECO stage, and it was stopped there (``SCAN CAPTURE FAIL`` on the stop, not on a compared bit).
Run J therefore has no shift or capture simulation. Both come from run K, whose make target runs them one after the
other with nothing else on the machine, as do the release's other figures.

On run J, by hand after its sign-off:

- ``scripts/utilization.tcl``: 53.79%, pass; ``scripts/hold_buffers.tcl``: 545 cells, 1.48%, pass.
- ``scripts/spare_reach.tcl``: 27 islands, reach 347.7 um (``mux2``) to 361.5 um (``nor2``) against 380 um, pass.
- ``scripts/clock_tree_report.tcl`` on sign-off's extraction, CLOCK TREE PASS: core clock 2.618 to 2.958 ns at the
  slow corner (skew 0.340 ns), 0.179 ns of skew at the fast corner, in_clk 0.115 ns, vid_refclk 0.117 ns; high time
  56.7 to 59.0% for the core clock at the slow corner and 44.1% at the ``vid_clk`` pad, against the chip's 40 to 60%.
- Sign-off's unjudged ``clock_skew_ns`` reads 1.004 ns. It is the latches' falling edge against the registers'
  rising edge (run record "Duty cycle of the clocks").
- ``scripts/antenna_strict.sh`` on run J's GDS (1,382 s): 16 markers against run I's 118, worst ratio 197.7, none over
  220. Which of run I's markers went away, and why, was not traced.

Run K, the release run
----------------------

Run K (``f28eef3``) rebuilt run J's layout: the place, scan and tree reports and ``final.def`` are identical, a DEF
written again from each ``final.odb`` and every net's guides, type and hold are equal, ``strmcmp`` finds the two GDS
files equal (and run I's different), and the ECO report differs only in its run time. Its sign-off figures equal run
J's. The binary ``final.odb`` and ``final.gds`` are not byte for byte equal.

.. code-block:: text

   SIGNOFF PASS rotorua_vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SCAN SHIFT PASS at slow fast
   slow: 16 patterns, 65936 flip-flop captures compared, 0 mismatches
   slow: group boundaries crossed 5 of 5 (A>B, A>C, B>A, B>C, C>A), boundary flip-flops that changed at capture 837 of 1584
   slow: lockup latches whose bit changed at capture 54 of 62, that carried both values after capture 58, crossed either way 62 of 62
   fast: 16 patterns, 65936 flip-flop captures compared, 0 mismatches
   run time 749 s, 16 patterns in 2 parts per run, 8 threads
   SCAN CAPTURE PASS
   mode func    slow clock core_clk   sinks  3742 latency  2.618 ..  2.958 ns skew  0.340 ns
   mode func    slow clock core_clk   pins   3868 high  4.929 ..  5.126 ns duty  56.7 ..  59.0 % of 8.696 ns
   CLOCK TREE PASS
   hold buffer share 1.48% of the standard-cell area, limit below 10%
   utilization       53.79 %   specification 53% +- 1.0
   35157 logic cells, 27 islands planned, reach limit 380 um
   SPARE REACH PASS
   make: 7323.21 s, 38465788 kB peak

Every project script in the make target passed, and it ended with exit 0. Afterwards, on its build: the scan tables
(chains of 510 to 518 flip-flops, 62 lockup latches), the shift activity comparison (1.006), the IR maps, the pad
order and the spare cell list.

Not done in this release: the spare-cell ECO itself, a capture simulation of run J (stopped for memory, above), and a
trace of which strict-antenna markers went away.
