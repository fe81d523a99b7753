Shift clocks and chain balance
==============================

Two findings on run B's scan were worked in the build folder ``/var/cache/rotorua-vdec/h_scan_build``. Run B's own
results (``/var/cache/rotorua-vdec/release2_build``) were read only. No stage after the clock tree was run on the
changed scan, and no whole sign-off run was made.

Shift clocks
------------

The timer takes ``sg13g2_slgcp_1`` for CLK and GATE and leaves out SCE. In shift ``scan_en`` is held at 1, so every
GATE is 0 and each gated clock stopped at its gate. Run B's sign-off timed shift with no scan flip-flop clocked: only
the three stagger-ring registers and five SRAM clock pins saw ``test_clk``, and the shift hold of +0.28 ns was a path
from ``rst_core_n`` to the ring. The flow's ``shift_fast`` scene saw the same, so its hold repair never met a scan path. A session of the route
stage on run B's ``final.odb`` with the old constraints now stops::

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
run B's ``final.odb`` and GDS with the new constraints. The counts come from the registers in each corner's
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
