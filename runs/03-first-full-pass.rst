First full pass
===============

The trial netlist of the first synthesis was taken through scan stitching, the clock trees, routing, the GDS with
seal ring and fill, and ``signoff run`` in all three modes. The database, scripts and figures below are from commit
``e83e3fe`` on one machine with ``THREADS=8``; the route stage ran ``make route`` and the layout was streamed
from the routed database as described under Layout.

Floorplan
---------

The placement of the first synthesis overflowed global routing by 10,911 edges (``02-placement.rst``). Half of it
lay in the pad ring: the macros sat flush with the west and east core edges, so vertical traffic between the bands on
those sides had no room in the core and went round over the I/O cells. We moved the macro columns 30 um in from the
core edges, widened the spine from 140 to 200 um, kept the video output cells at the east end of band M, and closed
the pad ring to signal routing in the route stage.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global-route overflow
     - Where
   * - flush macros, 140 um spine (``15e6ca5``, 5 rounds)
     - 10,911
     - pad ring 5,850, back-to-back rows and spine 5,061
   * - 30 um edge channels, 140 um spine (placement, 5 rounds)
     - 2,264
     - east pad ring (video cells spread along the edge), spine mouth at band M
   * - 30 um edge channels, 200 um spine (placement, 5 rounds)
     - 301
     - spine mouths, two pad nets
   * - the same, tree built, signals up to TopMetal2 (route stage, 15 rounds)
     - 2,685
     - 1,985 on TopMetal2 over the I/O cells
   * - the same, pad ring closed to routing (route stage, 15 rounds)
     - 231
     - spine mouths; one net round the west ring

The die is now 2,530 by 3,142 um (1.24:1), with a core of 1,829 by 2,442 um.

Clock trees
-----------

From ``build/pnr/4_cts.rpt`` (slow corner with 5% derates, placement parasitics)::

    scene          clock        registers     min    mean     max    skew
    func_slow      core_clk       3713   2.782   3.083   3.379   0.597
    func_slow      in_clk          362   2.097   2.277   2.529   0.432
    func_slow      vid_refclk      123   2.882   3.042   3.327   0.445
    capture_slow   test_clk       4198   2.717   3.070   3.464   0.747

    scene          setup WNS setup TNS  hold WNS  hold TNS
    func_slow          0.066     0.000     0.108     0.000
    capture_fast      14.100     0.000     0.080     0.000
    shift_fast        18.041     0.000     0.294     0.000

The project's script (``scripts/clock_tree_report.tcl``, nominal delays, placement parasitics) on the same database
fails the test clock's skew::

    mode func    slow clock core_clk   sinks  3713 latency  2.649 ..  3.218 ns skew  0.569 ns
    mode shift   slow clock test_clk   sinks  4198 latency  2.588 ..  3.299 ns skew  0.711 ns
    FAIL: shift slow test_clk skew 0.711 ns is above 0.6 ns

In the test modes the ingress tree, reached through its clock mux, comes about 0.14 ns early against the core tree and
the video tree 0.16 ns late. Their clock muxes' test inputs were balanced by midpoints at the slow corner before the
repairs, which moved them again. A first tree run with the clock gates held failed in the repairs (RSZ-3006, no buffer
in front of a held gate's enable); the gates and muxes are now left free and only their output nets are held.

Routing
-------

Repairs at global routing did not finish: ``repair_design`` ran 17 minutes inside the incremental maze router without
completing its first group of nets, and ``repair_antennas`` spent 40 minutes rerouting its first round of 332 diodes.
Both moved out of the route stage; timing and antenna repair belong to the ECO stage (``flow/eco.tcl``) on the routed
database.

The route stage (``make route``, 53 minutes on eight threads, 4.6 GB peak) global-routed with 231 overflowing edges
and stopped the detailed router after its ten passes, as it is set to::

    global route     overflow    231  setup WNS  -6.225 ns  hold WNS  -0.191 ns
    detailed route DRC markers 3232
    antenna violations         876 nets
    standard cell area         569613 um2, utilization 54.1 %
    setup WNS extracted         -3.106 ns
    hold WNS extracted          -0.122 ns

The router's markers fell from 18,947 after the first pass to 5,729, 3,572 by the seventh pass and 3,232 after the
eleventh. At the seventh pass they were::

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1 To..l2
    Cut Spacing          0      0      0     62      0      0      0      0
    Metal Spacing        2      0    286      0    194      0   1097      8
    Short                0     21   1139      0    218      5    484     18

An ECO stage (``flow/eco.tcl``) was written to repair timing and antennas on the routed database and route only the
changed nets again. It stops in ``repair_timing`` with RSZ-0074 (no tree could be built from the global routes of
``u_core.u_lift.mode_q[0]``), with the changed nets estimated from placement as well as from the global routes, and
is not part of ``make signoff``. The layout of this pass is therefore streamed from the route stage's database.

TopMetal1 is the only vertical layer over the macros, and the kit's track pitch for it (2.28 um) is tighter than its
width and spacing allow (1.64 + 1.64 um), which accounts for the TopMetal1 markers. With tracks at 3.28 um, global routing counted the real capacity and
overflowed by 3,958 edges (Metal4 1,504, TopMetal2 1,001, Metal5 607). The floorplan is short of vertical routing
across the back-to-back macro rows, and this is the next work.

Layout
------

The finish stage (``flow/finish.tcl``, 11 minutes, 6.8 GB peak) writes ``final.odb`` from the routed database, streams
it with the kit's cells, adds the kit's seal ring and metal fill (Metal1 to TopMetal2), and draws the Activ and
GatPoly fill in tiles outside the cells::

    [seal_fill] FEOL fill: 43320 Activ squares, 43448 GatPoly bars
    [seal_fill] density Activ       39.0 %
    [seal_fill] density GatPoly     18.6 %

Its first run left 3,716 supply pins of the clock network on no net: ``global_connect`` passes over cells marked
``dont_touch``, and the tree stage marks the whole clock network. Sign-off's grid check failed on it and the IR
analysis could not count those cells' current. The stage now releases the marks for the connection; the second run
is the one judged. The hand-off views (``flow/views.tcl``) took 37 s for the abstract, netlists, SDC and SPEF and
15 s for each corner's timing model.

.. image:: layout-first-pass.png

Sign-off
--------

``signoff run signoff/rotorua_vdec.toml`` judged ``build/pnr/final.odb`` and ``final.gds`` in two runs started
together, one with every check but the decks and one with ``--only drc,lvs``; the shift-mode configuration ran
``--only power,ir``. Every miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, placement, crossings, grid, parasitics, corners, constrained,
       exceptions, macros, bench, coverage, power, ir
     - pass
   * - slack
     - 50 of 63 items: setup -3.95 ns at the slow corner (183 endpoints), hold down to -0.11 ns in func and capture,
       ``vid_clk`` in shift and capture -4.42 ns
   * - electrical
     - 7 of 28 items: the unbuffered scan enable (298 ns slew at 4,121 SCE pins), two test nets with 21 and 27
       loads, SRAM read-data nets up to 408 fF
   * - clocks
     - 16 of 18 items: clock-pin slew 372 ps at the typical corner on 33 pins
   * - sdc
     - 29 of 34 items: port budgets counted from the mean clock arrival, not the pin edge
   * - routing
     - 3 of 16 items: 3,414 rule violations, 1,628 of them beside VDD and VSS and 109 on the net routed through the
       pad ring
   * - antenna
     - 876 nets
   * - gatesim, rtl, mutants, goals
     - pass (the bench on the synthesized and final netlists from three random starts and all ones; 28 of 30 and
       17 of 20 mutants; underflows 0 and precinct cycles 6,125)
   * - record
     - 16 figures written to ``runs/signoff.csv``
   * - lvs (``--only drc,lvs``, 24 minutes)
     - 24 of 25 items: 7 shorts, all where the detailed router left shorts; one joins VDD and VSS through a signal
       net, one is the net routed round the pad ring across the I/O supply rails
   * - drc
     - 3 of 24 items (45 minutes): the GDS matches the database, and the deck ran 863 rules. 21 rules fail:
       GatPoly fill end caps over Activ fill (GFil.j, 61,157, from the FEOL fill drawn here, whose bars cross its
       squares), TopMetal1 spacing 618, TopVia2 width and spacing 305 in the grid's via arrays, Metal4 and Metal5
       spacing 238, Via4 spacing 27, missing slots on the 10 um TopMetal stripes 12, fill coverage on Metal2 to Metal5
       in 16 windows, global Metal2 density under 35%, and 21 markers of six other rules. 962 markers where bond pads meet their I/O
       cells lie inside the kit's cells and are not counted.

Functional power at the workload was 93.0 mW (sign-off's power check, typical corner), with a worst static drop of 2.46 mV (0.21%) on VDD and
3.55 mV (0.30%) on VSS. In shift mode (``rotorua_vdec_shift.toml``, a 1,800-edge burst of random data through every
chain) power was 22.1 mW, 11.5 mW of it in the pads, and the worst drop 0.61 mV (0.05%). ``scripts/ir_maps.py`` drew
the maps from sign-off's drop files (the pictures now in ``runs/ir/`` are run B's of the second pass).

The project's scripts on the same database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift.sh`` on ``final.odb``
     - pass: chains of 511, 511, 511, 492, 491, 491, 557 and 557 flip-flops, 0 of 257 bits wrong in each, groups
       shifting on successive test-clock edges
   * - ``scan_groups.tcl``
     - pass: 37.2%, 35.8% and 27.0% of the scan flip-flops per edge
   * - ``clock_tree_report.tcl`` with sign-off's SPEF
     - fail: latency at most 3.402 ns (limit 3.5); skew 0.817 ns for core_clk and test_clk at the slow corner,
       0.240 ns for in_clk and 0.373 ns for vid_refclk
   * - ``hold_buffers.tcl``
     - pass: 184 cells, 0.53% of the standard-cell area
   * - ``utilization.tcl``
     - pass: 54.1%

Timing of the interfaces that the review asked to read, from ``final.odb`` with sign-off's slow-corner SPEF:
bank reads +0.11 ns, line reads +0.79 ns, count reads +1.24 ns, ``vid_data`` +0.69 ns setup and +2.98 ns hold.

Mutants
-------

A new check in the bench's shift run (each strobed output changes on one phase of the three-edge stagger) catches the
stagger-ring mutant, so ``signoff run --only bench,coverage,mutants`` now catches 28 of 30 and 17 of 20. The five
survivors were each planted by hand and run with zero, all-ones and random start values; none changes a port or a
register that the specification makes visible:

- bank A's cycle-counter gate enable stuck on: the counter runs while idle but is set to 1 at the bank's first write,
  and is read only while that write's run flag is high;
- ``lift53``'s ``pipe_last_q`` without reset: seven shifts refill it before the reset valid bits can select it;
- the first stage of the ingress reset synchronizer stuck at 1: the core stops discarding input one ``in_clk`` cycle
  earlier, inside the window in which no byte can reach the parser;
- ``bpc_decoder``'s ``dat_pending`` condition inverted: the parser starts data only after the counts are done, so the
  real condition is never set, and the mutant changes it only where it is not read;
- one macro clock gate's scan term stuck: extra clock edges in shift reach a macro that is disabled while
  ``scan_en`` is high, so its read register reloads the same value.

Not run or not met
------------------

- Timing and antenna repair after routing: the ECO stage stops at RSZ-0074, so no repair ran on the routed database.
- Three fixes that this sign-off called for came after this layout and have not been through it: ``vid_clk`` held
  low in test mode (``a697c88``, bench and synthesis only), port budgets at the pin edge (``5c6dd93``, sign-off's sdc
  check then passes on this layout, and the ingress inputs need about 0.9 ns of hold delay) and the scan enable
  repaired without the functional case analysis (``5c6dd93``, checked on the placed database).
- The stricter antenna deck for the SRAM inputs was not run; sign-off does not see those nets.
- No run repeated this pass from a clean checkout; the stage times are those of the runs above (cts 281 s and 0.85 GB,
  route 3,159 s and 4.6 GB, finish 666 s and 6.8 GB, views 37 s and 15 s a corner; synthesis to scan stitching about
  3 minutes in all).

Stage record
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis to scan stitching (``make scan``, eight threads)
     - 3 min 3 s
     - not recorded
   * - clock tree (``4_cts``)
     - 281 s
     - 0.85 GB
   * - route (``5_route``)
     - 3,159 s
     - 4.6 GB
   * - finish (``6_finish``)
     - 666 s
     - 6.8 GB
   * - views
     - 37 s, then 15 s a corner
     - 0.54 GB

RTL freeze
----------

RTL freeze is declared with this pass. Later RTL changes need a reason from a report, a review or a failing test.
The one change that this pass called for, ``vid_clk`` held low in test mode, has landed (``a697c88``). The outline
for the next pass is the one that 53% gives from this pass's measured cell area (``doc/spec.rst``, Outline): a 3:2
die of 2,331 by 3,496 um (8,147,252 um2) with a core of 1,631 by 2,796 um, which the present macro arrangement does
not fit.
