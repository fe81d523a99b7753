Run E: release 1.0
==================

Run E is one ``make signoff THREADS=8`` from a fresh clone of ``04ae6dd`` with an empty ``build/``.
It takes run D's causes at the grid, the clock tree and the ECO stage.
Two trials on scratch clones came first: the same flow files from placement to the ECO stage on run D's netlist
(trial 1, which the run reproduced figure for figure), and a third form of the clock leaves (trial 2, below).

Changes from run D
------------------

- **Macro grid.** Via stacks from the SRAMs' Metal4 supply bars now go on one bar in four of each net, the end bars
  included, which removes 6,140 vias. The Metal5 pads of the stacks had closed about half of the Metal5 tracks that
  cross a column, where run D left 38 of its 40 router markers.
- **Core grid.** The Metal1-to-TopMetal1 stacks under the 10 um stripes are two cuts wide, so their pads on Metal2 to
  Metal4 are 0.7 um long in place of 10 um. Run D's two Metal3 shorts to VDD and VSS sat beside such stacks.
- **Clock trunk.** A stop buffer feeds the taps of a stop that the trunk passes, so that each trunk net carries only
  the next trunk buffer. Run D's north trunk net also fed both north taps and the clock muxes, with 4,362 um of wire
  and 0.87 ns of slew at the next trunk buffer.
- **Clock leaves.** A leaf of register and macro clock pins spread over 150 um is cut at its widest gap, and a group
  whose centre lies over 100 um from the leaf buffer gets a buf_8 of its own. Run D had 50 leaves over 200 um.
- **ECO stage.** After the marker rounds, a closing timing round and antenna rounds run where their checks still
  fail (run D's marker rounds raised the antenna nets from 2 to 7).
- **Fill.** Metal5 gets the fine squares of Metal2 and Metal3 (run D's worst window was 22.8%).
- **Route stage.** Up to 20 router passes. It needed five.
- The SDC's design capacitance limit is 4.8 pF (``0120cb5``), where run D had 0.3 pF.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run D wall time (s)
     - Run E wall time (s)
     - Run E peak memory (GB)
   * - place
     - 280
     - 269
     - 1.2
   * - cts
     - 224
     - 236
     - 0.9
   * - route
     - 2,379
     - 954
     - 5.1
   * - antenna
     - 347
     - 172
     - 3.7
   * - eco
     - 2,486
     - 804
     - 6.0
   * - finish (seal ring and fill)
     - 549
     - 1,639
     - see below

The finish stage took three times as long, all of it in the fine Metal5 fill.

Placement, route, antenna and ECO stages
----------------------------------------

Global-route overflow at placement fell from 1,955 to 169, and in the route stage from 182 to 2. The detailed router
went through 17,547, 2,466, 1,975, 112 and 85 violations to none in its fifth pass (run D: 30,695, 9,567, 9,273
and 746 after ten). From ``pnr/5_route.rpt``, ``5_antenna.rpt`` and ``6_eco.rpt``::

    global route     overflow      2  setup WNS  -0.416 ns  hold WNS  -0.111 ns
    timing repaired  overflow      2  setup WNS   0.026 ns  hold WNS   0.108 ns
    detailed route DRC markers 0
    signal wire length         6093537 um, 309383 vias
    standard cell area         598901 um2, utilization 53.7 %
    antenna violations before  164 nets
    diodes added               205
    antenna violations after   4 nets
                                    setup     hold     hold     hold  slew pins   cap pins  antenna   router
                                     func     func  capture    shift  slow/fast  slow/fast     nets  markers
    routed, extracted              -0.992   -0.020   -0.020   -0.020     100/38      26/11        4        0
    timing round 2, routed          0.057    0.037    0.037    0.054        0/0        0/0       10        0
    antenna round 2, routed         0.057    0.037    0.037    0.054        0/0        0/0        0        0
    after the ECO, extracted        0.057    0.035    0.035    0.056        0/0        0/0        0        0

No marker was left for the marker rounds, and the closing rounds found nothing to do.

Sign-off
--------

``SIGNOFF FAIL rotorua_vdec (not signed off): 23 passed; failed: routing, antenna, drc, lvs, record; open: clocks,
electrical``. Routing, antenna, DRC and LVS failed only on their pending rows from run D, since nothing failed under
them. The record failed on the figures that the changes moved (cell area 602,533 against 617,226 um2, wire length
5.99 against 6.31 mm, excepted endpoints 8,478 against 8,482). From ``report.json``::

    routing     0 router violations, wire length 5,988,791 um, 308,736 vias
    antenna     0 nets
    drc         0 markers, every rule of the main and extra decks
    lvs         clean
    slack       setup func slow +0.057 ns, hold func and capture fast +0.035 ns, shift fast +0.056 ns
    clocks      clock-pin slew 183.47 ps at typical on 7 of 4,186 pins (limit 150 ps), worst u_unpack.write_word[36]
    electrical  slew over 1 ns on 4 SRAM read-data pins, worst u_bank_b0 A_DOUT[36] 1.113 ns
    ir          5.21 mV (0.43%) at 93.1 mW; shift 17.9 mW, 1.71 mV (0.14%)
    goals       die_area_um2 8,144,514 (at most 8,150,000)

The drop rose from run D's 3.26 mV to 5.21 mV, beside the SRAMs, with the fewer macro stacks. It is a quarter of the
limit.

Verdict at the release commit
-----------------------------

``signoff/pending`` was then set to the two open checks (``5ddfe73``), and the record was renewed from this run's
build (``signoff run signoff/rotorua_vdec.toml --only design,bench,size,placement,slack,exceptions,routing,goals,
constrained,sdc,power --record``, ``8f8c1be``). ``signoff run signoff/rotorua_vdec.toml`` at ``8f8c1be`` on the same
build (output in ``signoff_final`` of the build folder) ended::

    SIGNOFF OPEN rotorua_vdec (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults

Both open checks are in ``signoff/pending``. The record passed 20 of 20 items.

Run F
-----

A clean ``make signoff THREADS=8`` of ``6a114bd``, which carries the pending rows and the record above with run E's
flow, RTL and constraints, rebuilt the same layout: the ECO
report, cell area (602,533 um2), wire length (5,988,791 um), setup (+0.056799 ns) and hold (+0.035276 ns) equal run
E's. It ended::

    SIGNOFF OPEN rotorua_vdec (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen,
    rebuilt, levels, faults

Project's scripts
-----------------

From the run's ``make signoff`` (9,316 s, 18.1 GB at its peak, exit 2 on the sign-off verdict and the clock tree
report) and, where named, run on its build afterwards:

- ``scripts/scan_shift.sh``: SCAN SHIFT PASS at slow and fast, every chain (511 to 518 flip-flops) with 0 bits wrong
  in staggered order with the layout's test-clock phases, and the flush pattern.
- ``scripts/clock_tree_report.tcl``: CLOCK TREE FAIL. Core clock 3.008 to 3.861 ns at the slow corner (skew 0.853 ns)
  and 1.253 to 1.806 ns at the fast one (0.553 ns). The test clock reaches 4,199 pins between 2.829 and 3.861 ns
  (1.033 ns) at the slow corner and 0.638 ns at the fast one. in_clk skew 0.031 ns, vid_refclk 0.161 ns.
- ``scripts/hold_buffers.tcl``: 637 cells, 1.73% of the standard-cell area.
- ``scripts/utilization.tcl``: 53.8%, within one point of the specification's 53%.
- ``scripts/scan_groups.tcl`` on ``final.odb`` (afterwards): 37.2%, 37.7%, 25.1%, chains 511 to 518.
- ``scripts/antenna_strict.sh`` on ``final.gds`` (afterwards): 90 markers, worst ratio 196.5, none over 220
  (run D: 30 of 176 over 220, worst 902.5).
- ``scripts/ir_maps.py``: maps in ``runs/ir/``, worst func drop 5.21 mV on VSS at (1,195, 2,166) um beside
  ``u_bank_b3``.
- ``scripts/shift_activity.py`` (afterwards): the power run toggles 0.895 times as often as the shift simulation,
  falling from 0.162 to 0.140 along the chains.

The open items
--------------

**Clock-pin slew.** The seven pins are one leaf of ``u_unpack``'s write clock and its lockup latch. The leaf's sinks
lie within 30 um of each other in the spine's gap at (1,105, 1,300) um, but its buf_16 stands at (888, 1,701) um,
620 um away, and the cut above only looks at leaves whose sinks spread over 150 um. Run D had 391 ps on 21 pins.

**SRAM read-data slew.** ``u_bank_b0`` drives ``A_DOUT[36]`` to its capture flip-flop at (1,360, 1,380) um, 730 um
away across the middle columns, and three more bits are just over the limit (1.009 to 1.029 ns). The ECO stage
leaves SRAM outputs out of its slew check, since their Liberty capacitance limit lies below any load, and so it never
buffered them.

**Clock insertion and skew** (``scripts/clock_tree_report.tcl``, limits 3.5 ns and 0.6 ns). Every register now sees
a near buffer's edge, but the far groups of a cut leaf sit one buffer and a long leaf wire later than the near group.
The core clock reaches its registers between 3.01 and 3.86 ns at the slow corner (run D: 3.01 to 4.03 ns), and
the pad and trunk alone take 1.86 ns of it.

Trial 2
-------

A third form of the leaf cut, on a scratch clone from this run's placement: where any group of a leaf is far, every
group of it gets its buffer, so that all its sinks sit one stage deeper. On the route stage's extraction (nominal
RC scaled by 1.12, no derates) the core clock reached its registers between 2.97 and 3.66 ns (skew 0.69 ns, 13 of
3,715 registers over 3.5 ns), against 3.01 to 3.86 ns (0.85 ns) for this run's tree. Setup at the route stage was
+0.027 ns extracted, against -0.221 ns. It was not carried through sign-off, and it is not in the release.

Trial 3
-------

Trial 2's cut with the 100 um reach applied to every leaf, whatever its spread, and an ECO stage that checks SRAM
outputs against their 1 ns slew limit and buffers a failing one at its pin, on a scratch clone from this run's
placement through the ECO stage. On the ECO's slow extraction no register clock pin was over 0.18 ns (run E's worst
leaf: 0.229 ns at slow, 0.183 ns at typical). The SRAM outputs did not close: 9 read-data pins stayed over 1 ns
(worst ``u_line2`` ``A_DOUT[15]`` at 1.21 ns), and setup ended at -0.167 ns after the ECO, against +0.057 ns in this
run, with 161 delay cells added for hold. The buffers at the pins were not traced further. Neither change is in the
release.

Tries for each open item
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Try
     - Result
   * - Clock-pin slew
     - Run D: leaves as the tree builder made them
     - 391 ps on 21 pins
   * -
     - Run E: cut leaves spread over 150 um, far groups buffered
     - 183 ps on 7 pins, one leaf whose buffer stands 620 um from its compact group
   * -
     - Trial 3: the 100 um reach applied to every leaf, whatever its spread
     - no register clock pin over 0.18 ns at the slow corner (ECO extraction, not signed off)
   * - SRAM read-data slew
     - Run D: extracted loads repaired at SRAM inputs only
     - input pins over (A_DIN 1.124 ns); read-data pins not reported as over
   * -
     - Run E: input buffers, 4.8 pF design limit
     - 4 read-data pins over 1 ns, worst 1.113 ns
   * -
     - Trial 3: the ECO stage checks SRAM outputs for slew and buffers them at the pin
     - 9 read-data pins over, worst 1.21 ns, and setup -0.167 ns
   * - Clock insertion and skew
     - Run D
     - 4.03 ns, skew 1.02 ns (final layout)
   * -
     - Run E: stop buffers on the trunk, far leaf groups buffered
     - 3.86 ns, skew 0.85 ns (sign-off's extraction)
   * -
     - Trial 2: every group of a far leaf buffered
     - 3.66 ns, skew 0.69 ns (route-stage extraction)

Next
----

- Take trial 3's leaf reach into the tree stage, which cleared the clock-pin slew, and carry it through sign-off.
- Place each SRAM's capture flip-flops beside its read-data pins (a region per macro), since buffering the outputs
  at the pins cost setup on the read path.
- Shorten the core clock's insertion delay: the pad and trunk take 1.86 ns before the first tap.
