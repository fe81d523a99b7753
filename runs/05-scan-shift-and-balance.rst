Shift clocks and chain balance
==============================

Two findings on run B's scan were worked in a scratch build of their own. Run B's own
results were read only. No stage after the clock tree was run on the
changed scan, and no whole sign-off run was made.

Shift clocks
------------

The timer takes ``sg13g2_slgcp_1`` for CLK and GATE and leaves out SCE. In shift ``scan_en`` is held at 1, so every GATE
is 0 and each gated clock stopped at its gate. Run B's sign-off timed shift with no scan flip-flop clocked: only the
three stagger-ring registers and five SRAM clock pins saw ``test_clk``, and the shift hold of +0.28 ns was a path from
``rst_core_n`` to the ring. The flow's ``shift_fast`` scene saw the same, so its hold repair never met a scan path. A
session of the route stage on run B's ``final.odb`` with the old constraints now stops::

    shift clocks: 0 of 4121 scan flip-flops clocked in shift_fast
    Error: ... 4121 scan flip-flops unclocked in shift_fast, such as u_core.flush_seen_reg/CLK ...

In shift a gate opens on SCE, the enable of its group. ``constraints/shift.sdc`` now holds each gate's GATE at 1 in its
place, so the test clock passes every gate on every edge, as the specification's shift timing assumes. A don't-care
on GATE clocked the registers as well, but left 12 GATE pins as unconstrained endpoints in sign-off, since no path
reaches them through the gates that ``scan_en`` holds. ``check_shift_clocks`` in ``flow/scenes.tcl`` stops the tree,
route and ECO stages on any scan flip-flop that is unclocked in ``shift_fast``. ``scripts/clock_tree_report.tcl`` no
longer frees ``scan_en`` in shift. With the old constraints it fails::

    FAIL: shift fast test_clk has 4191 clock pins without an arrival

Sign-off's timing checks (``signoff run signoff/rotorua_vdec.toml --only timing -D odb=... -D gds=...``) were run on
run B's ``final.odb`` and GDS with the constraints of ``1f00049``. The counts come from the registers in each corner's
``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Shift mode, run B's layout
     - Run B's constraints
     - New constraints
   * - Scan flip-flops clocked, fast and slow corner
     - 0 of 4,121
     - 4,121 of 4,121
   * - Hold WNS, fast corner
     - +0.279 ns (``rst_core_n`` to the stagger ring)
     - +0.087 ns (a synchronizer's D); scan paths +0.119 ns
   * - Setup WNS, slow corner
     - +17.244 ns
     - +9.727 ns
   * - Timed endpoints, all modes
     - 25,015
     - 36,497

Every timing group but ``slack``, ``clocks`` and ``electrical`` passed, and those three fail only on the items already
listed in ``signoff/pending``; clock-pin slew now fails in shift as well, on the same 15 pins as in capture. The
shift-mode clock tree report gives what capture gives: 4,199 sinks, skew 0.589 ns at the slow corner and 0.328 ns at
the fast one. The record in ``runs/signoff.csv`` was renewed for ``timed_endpoints`` and ``exceptions`` with
``--record`` on the same run.

Chain balance
-------------

The RTL puts each clock gate in a group, and a gate holds 4 to 640 registers. Run B's groups held 1,533, 1,474 and
1,114 of the 4,121 scan flip-flops, so group C's two chains had 557 flip-flops and group B's three 491, and the longest
chain set the shift length 8.1% above the mean of 515.1. Group C needed to lose 64 to 101 flip-flops to group B for
every chain to come within 2%. Two 40-register gates of the output formatter (``u_out.u_cg_luma`` and
``u_out.u_cg_second``) lie beside group B's lifting registers, and their 80 flip-flops leave every chain within 1%.
``flow/scan.tcl`` now gives each of them the shift enable of the nearest group B gate before the chains are formed,
and removes any enable buffer left without loads. ``scripts/scan_groups.tcl`` finds each gate's group from its SCE
and now fails a group whose chains lie more than 2% from the mean. On run B's stitched database it fails::

    FAIL: group B chains of 492 are -4.5% from the mean chain of 515.1, beyond 2%
    FAIL: group C chains of 557 are +8.1% from the mean chain of 515.1, beyond 2%

``make scan THREADS=4`` ran from synthesis to stitching in ``h_scan_build``, first on commit ``d96b7dd`` (the same
figures as run B) and then on ``5ddc894`` with the moved gates, followed by ``make check-scan``:

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Flip-flops before
     - Flip-flops after
     - Chain length before
     - Chain length after
   * - A
     - 0, 1, 2
     - 1,533 (37.2%)
     - 1,533 (37.2%)
     - 511, 511, 511
     - 511, 511, 511
   * - B
     - 3, 4, 5
     - 1,474 (35.8%)
     - 1,554 (37.7%)
     - 492, 491, 491
     - 518, 518, 518
   * - C
     - 6, 7
     - 1,114 (27.0%)
     - 1,034 (25.1%)
     - 557, 557
     - 517, 517

The longest chain is now 0.6% above the mean and the shortest 0.8% below, and a full load takes 1,554 test-clock
cycles in place of 1,671. Lockup latches stay at 62. The chains' length along the placed registers rose from
118,924 to 119,340 um. The stitch stage's repair inserted 789 buffers, against 790 before.

The tree stage (``make build/pnr/4_cts.odb``) then ran on the new stitch. It reported
``shift clocks: 4121 of 4121 scan flip-flops clocked in shift_fast``, the same 4,199 clock sinks and 0.404 ns of skew
in shift as in capture at the fast corner, and hold WNS +0.082 ns in ``shift_fast`` after 107 hold buffers (run B's
tree stage: 104).

``scripts/scan_shift.sh`` on that ``4_cts.odb`` shifted every chain in staggered order, with the moved gates' registers
on group B's edges::

    chain 3 group B: length 518 in the report, 518 measured, 0 of 257 pattern bits wrong
    chain 6 group C: length 517 in the report, 517 measured, 0 of 257 pattern bits wrong
    SCAN SHIFT PASS

Not run
-------

Routing, the antenna and finish stages and sign-off were not run on the new stitch, so no extracted figure of the
moved gates exists. The route stage's shift check ran only in a session of its own on run B's ``final.odb``.
