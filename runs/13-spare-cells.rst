Spare cells: the spare-cell trial
=================================

The place stage now adds 27 islands of spare cells (378 cells, 4,507 um2) after global placement, on the tile rule of
the specification (Spare cells). We ran the flow from synthesis to the final database at commit ``ba9385e`` with six
threads, in a build folder of its own, and ran neither ``make signoff`` nor the views. Run I (``4fb66de``, eight
threads) is the reference.

Place, scan and tree
--------------------

Global placement is the same as run I's, since the spares come after it, and the place stage's report differs only in
the cell count, area and utilization (33,115 cells, 449,207 um2 and 50.4%, against 32,737, 444,700 and 50.3%). The
scan stage leaves the spare flip-flops out, and its chain report is byte for byte run I's. The place, scan and tree
stages gave the same reports in three runs at six threads, from commit ``dd40e3b`` to ``ba9385e``.

The tree stage hangs the 27 spare flip-flops on the taps by location (7, 6, 8 and 6 more sinks on the north-west,
north-east, middle-west and middle-east taps). Each flip-flop then gets its own leaf and the delay cells that bring it
to the latency of the gated registers. The stage's log ends with one line for each flip-flop and two summaries:

::

    spare flip-flop spare_07_flop (sg13g2_dfrbpq_1): leaf clknet_delay20521 of clkbuf_delay20522, 11 buffers below the core clock pad
    spare cells: 378 present as planned in 27 islands, gates and ties dont_touch
    spare flip-flops: 27 present and unresized (sg13g2_dfrbpq_1 27), each on a leaf of the core clock tree (27 leaves)

.. list-table:: Tree stage, placement estimate
   :header-rows: 1

   * - Figure
     - Run I
     - Spare-cell trial
   * - core registers (slow corner)
     - 3,714
     - 3,741
   * - core latency mean / skew, slow (ns)
     - 3.560 / 0.332
     - 3.369 / 0.331
   * - core skew, fast (ns)
     - 0.471
     - 0.374
   * - delay cells / spread buffers
     - 305 / 11
     - 341 / 36
   * - tree cells (um2)
     - 1,951 (59,139)
     - 2,008 (60,193)
   * - setup WNS func slow / hold WNS func fast (ns)
     - +0.468 / +0.080
     - +0.580 / +0.080
   * - standard cells (um2)
     - 579,501
     - 584,433

Route and ECO
-------------

The route stage's estimates were worse than run I's. On the global routes its hold repair met 498 endpoints under the
margin (run I: 167), the worst at ``u_bank_b0``'s ``A_ADDR[6]`` at -0.631 ns, and its extraction read setup -0.365 ns
and hold -0.134 ns (run I: +0.734 and -0.021). The same route stage on run I's tree database at six threads gave run
I's route report exactly (167 endpoints, setup +0.734 ns and hold -0.021 ns extracted), so the difference comes from
the changed tree and placement, not from the thread count. We did not trace it further.

The ECO stage closed it in two timing rounds and six antenna rounds, in 1,420 s (run I: 711 s):

::

    routed, extracted              -1.479   -0.027   -0.027    0.023      82/11       13/4        8        0
    timing round 2, routed          0.167    0.068    0.068    0.068        0/0        0/0       11        0
    spare cells: 378 present as planned
    after the ECO, extracted        0.204    0.068    0.068    0.068        0/0        0/0        0        0

Every spare reached the final database with its cell, ties, nets and hold. Five gates of islands 18, 19 and 21 had
moved by up to 4.3 um in the route stage's legalization, and none after it. The final database holds 632,591 um2 of
standard cells (run I: 609,444), 54.4% utilization against run I's 53.9%: 4,507 um2 of spares, 1,054 um2 more tree and
the rest from the route and ECO stages' repairs. ``scripts/spare_reach.tcl`` on the final database passed with reaches
of 350.1 um (mux2) to 372.1 um (nor2) against the 380 um of the specification. On a copy of the scan stage's database
without island ``spare_20`` (``make check-spares-bad``) it failed on the missing cells and on the reach of every type
(471 to 510 um):

::

    spare_20    1540.3   1886.2            missing      0
    nor2   sg13g2_nor2_1         26      510.2  place15361 at (1332.5, 1882.4)
    FAIL: spare_20 has no inv
    ...
    FAIL: spare_20 has no tielo1
    FAIL: spare nor2 reaches 510.2 um, over the 380 um of the plan
    SPARE REACH FAIL

The picture of the islands (runs folder, spares) and the generated Spare cells list were first made from this final
database, and are now made from release 1.2's (run K).

Sign-off's early checks (``make early``, 4 passed) and its structure and size checks on the final database (``signoff
run signoff/rotorua_vdec.toml --only structure`` and ``--only size``) passed. Not run: the rest of sign-off, the
views, the GDS's DRC and LVS, the strict antenna run and the scan shift bench with the spare flip-flops in the
netlist. The tree stage's extra cells (57 cells, 1,054 um2) and the route stage's estimates are the open cost of
clocking the spare flip-flops.
