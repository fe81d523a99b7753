Runs
====

One row for each run that decided something. Figures are at the slow corner with 5% derates and the SDC's uncertainty;
setup slack is per clock, with ideal clocks unless the row says otherwise. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Cell area (um2)
   * - :doc:`01-first-synthesis`
     - fd10aaf
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 418,787 (30,287 cells)
   * - :doc:`02-placement` A, plan outline
     - 15e6ca5 with ``CELL_AREA_UM2=800000``
     - placement
     - core_clk +0.45; vid_data -3.91 (ideal)
     - -74.2 (vid_data only)
     - not timed
     - 7,682
     - none
     - 444,543 (45.9% utilization)
   * - :doc:`02-placement` B, measured outline
     - 15e6ca5
     - placement and scan stitching
     - core_clk +0.38; vid_data -3.87 ideal, +1.10 propagated
     - -74.2 ideal (vid_data only)
     - vid_data +3.78 propagated
     - 10,911
     - none
     - 442,187 (51.2% utilization)
   * - :doc:`02-placement` C, 240 um spine
     - 15e6ca5 with the spine at 240 um
     - placement
     - core_clk +0.38
     - not recorded
     - not timed
     - 1,005
     - none
     - about 445,000
   * - :doc:`03-first-full-pass`
     - e83e3fe
     - GDS with seal ring and fill; sign-off in all modes
     - func setup -3.95 (slow, extracted); vid_clk in test modes -4.42
     - -95.7 (func, slow)
     - -0.11 (func and capture, fast)
     - 231
     - 3,232 router markers; DRC 21 of 24 rule items fail (61,157 fill end caps, 1,238 others); LVS 7 shorts
     - 569,613 (54.1% utilization)
   * - :doc:`04-second-pass` A
     - f73e943
     - GDS with seal ring and fill; sign-off in all modes (``make signoff``, stopped after the main sign-off run)
     - func setup -0.45 (slow, extracted); test modes met
     - -2.28 (func, slow)
     - -0.005 (func and capture, fast)
     - 134
     - 4 router markers; DRC 7 rules, 422 markers; LVS 2 shorts
     - 573,064 (54.1% utilization)
   * - :doc:`04-second-pass` B
     - f632059
     - GDS with seal ring and fill; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup -0.49 (slow, extracted); test modes met
     - -1.29 (func, slow)
     - +0.017 (func and capture, fast)
     - 108
     - 1 router marker; DRC 7 rules, 422 markers; LVS 1 short
     - 584,309 (54.4% utilization)
   * - :doc:`05-scan-shift-and-balance`
     - 1f00049 on run B's layout; 5ddc894 to the tree
     - sign-off timing of run B's layout; scan stitching and the tree
     - func setup -0.49 (slow, extracted, run B); shift +9.73
     - -1.29 (func, slow, run B)
     - shift +0.087 (fast, extracted, run B's layout); +0.082 in the new tree's shift scene
     - not routed
     - not run
     - 568,921 at the tree
   * - :doc:`06-grid-and-fill-drc`
     - 9166a02, 705e9ea
     - grid on run B's floorplan and fill on run B's DEF, each with the kit's decks on the seven rules
     - not timed
     - not timed
     - not timed
     - not routed
     - the seven rules of run B from 479 markers on the grid and 5 windows on the fill to 0
     - run B's
   * - :doc:`08-eco-on-run-b` trial 5
     - 4e6cc0b on a copy of run B's ``5_antenna.odb``
     - ECO stage (``6_eco.odb``); no sign-off run
     - func setup +0.157 (slow, extracted with the corners' RC scaled)
     - not recorded
     - +0.062 (func and capture, fast)
     - not applicable
     - 1 router marker (the short to VDD, listed at 2 points); 0 antenna nets; slew 1 pin, capacitance 0 (without SRAM outputs)
     - not recorded
   * - :doc:`07-floorplan-study` columns
     - 954b53a
     - placement and its global route (five rounds); route stage stopped by hand in detailed routing
     - core clock +0.73 (slow, ideal clocks, placement)
     - not recorded
     - not run
     - 1,740 at placement, 180 in the route stage
     - about 1,900 detailed-route violations after ten rounds when stopped
     - 443,552 at placement (50.3%)
   * - :doc:`09-run-d`
     - ce12700
     - GDS with seal ring and fill; ECO stage; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.100 (slow, extracted); test modes above +8
     - 0
     - +0.063 (fast, every mode)
     - 182
     - 40 router violations; DRC 2 rules (M5.b 2, M5Fil.h 6 windows); LVS 18 shorts
     - 617,226 (54.1% utilization)
   * - :doc:`10-run-e` trial 1
     - 04ae6dd's flow files on run D's netlist (scratch clone)
     - ECO stage (``6_eco.odb``); no sign-off run
     - func setup +0.057 (slow, extracted with the corners' RC scaled)
     - not recorded
     - +0.035 (func and capture, fast)
     - 169 at placement, 2 in the route stage
     - 0 router markers, 0 antenna nets
     - 602,533 (53.8%)
   * - :doc:`10-run-e` trial 2
     - 04ae6dd with every group of a far clock leaf buffered (scratch clone)
     - route stage; no sign-off run
     - func setup +0.027 (slow, route stage's extraction)
     - not recorded
     - +0.082 (route stage's extraction)
     - 0 in the route stage
     - 0 router markers
     - 605,407 at the route stage (53.8%)
   * - :doc:`10-run-e` trial 3
     - trial 2 with the leaf reach on every leaf and SRAM outputs in the ECO's slew check (scratch clone)
     - ECO stage (``6_eco.odb``); no sign-off run
     - func setup -0.167 (slow, extracted with the corners' RC scaled)
     - not recorded
     - +0.053 (fast, every mode)
     - not recorded
     - 0 router markers, 0 antenna nets; 9 SRAM read-data pins over their slew limit
     - not recorded
   * - :doc:`10-run-e`
     - 04ae6dd (release 1.0); sign-off again at 8f8c1be on the same build
     - GDS with seal ring and fill; ECO stage; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.057 (slow, extracted); test modes above +8
     - 0
     - +0.035 (fast, func and capture), +0.056 (shift)
     - 169 at placement, 2 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 602,533 (53.8% utilization)
   * - :doc:`10-run-e` run F
     - 6a114bd (release 1.0, run E's flow with its pending rows and record)
     - GDS with seal ring and fill; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.057 (slow, extracted), equal to run E
     - 0
     - +0.035 (fast, func and capture), +0.056 (shift)
     - 169 at placement, 2 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; SIGNOFF OPEN (clocks, electrical)
     - 602,533 (53.8% utilization)
   * - :doc:`11-release-1-1` tree A
     - 5fbca9d's tree stage without its capture-mode balancing, on run F's placement (scratch clone)
     - route stage; no sign-off run
     - func setup +0.058 (slow, route stage's extraction)
     - not recorded
     - -0.004 (route stage's extraction, before the ECO)
     - 0 in the route stage
     - 0 router markers
     - 598,988 at the route stage (53.7%)
   * - :doc:`11-release-1-1` tree A2
     - tree A with tap latencies corrected for the wide trunk, and capture-mode balancing (scratch clone)
     - route stage; no sign-off run
     - func setup -0.209 (slow, route stage's extraction)
     - not recorded
     - -0.011 (route stage's extraction, before the ECO)
     - 0 in the route stage
     - 0 router markers
     - 602,704 at the route stage (53.8%)
   * - :doc:`11-release-1-1` tree B
     - the builder's tree from the pad with its balancing across gates (scratch clone)
     - tree stage; not routed (core clock 3.95 to 4.23 ns on the placement estimate)
     - func setup +0.447 (slow, tree stage's estimate)
     - not recorded
     - +0.081 (tree stage's estimate)
     - not run
     - not run
     - 582,773 at the tree stage
   * - :doc:`11-release-1-1` read-data placement
     - ee1a79e's placement and ECO check with run F's tree stage (scratch clone)
     - ECO stage (``6_eco.odb``); no sign-off run
     - func setup +0.337 (slow, extracted with the corners' RC scaled)
     - not recorded
     - +0.036 (func and capture, fast), +0.105 (shift)
     - 1 at placement
     - 0 router markers, 0 antenna nets; 0 SRAM read-data pins over 1 ns (worst 0.088 ns)
     - not recorded
   * - :doc:`11-release-1-1` run G
     - 4861f65
     - ECO stage, stopped in its first detailed route (DRT-0206 on the three wide-rule trunk nets)
     - func setup +0.665 (slow, route stage's extraction)
     - not recorded
     - -0.117 (route stage's extraction, before the ECO)
     - 0 in the route stage
     - 0 router markers in the route stage
     - 606,137 at the route stage (53.9%)
   * - :doc:`11-release-1-1` run H
     - a4d8e2f
     - GDS with seal ring and fill; ECO stage; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.177 (slow, extracted); test modes above +8
     - 0
     - +0.062 (fast, every mode)
     - 1 at placement, 0 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; SIGNOFF FAIL on the record alone (wire length)
     - 609,444 (53.9% utilization)
   * - :doc:`11-release-1-1` run I
     - 4fb66de (release 1.1, run H's flow with the record renewed)
     - GDS with seal ring and fill; ECO stage; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.177 (slow, extracted); test modes above +8
     - 0
     - +0.062 (fast, every mode)
     - 1 at placement, 0 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; SIGNOFF PASS (30 passed)
     - 609,444 (53.9% utilization)
   * - :doc:`13-spare-cells`
     - ba9385e (spare islands without the shared SRAM ties; scratch clone, six threads)
     - final database (``final.odb``); no views and no sign-off run
     - func setup +0.204 (slow, extracted with the corners' RC scaled)
     - not recorded
     - +0.068 (fast, every mode)
     - 0 in the route stage
     - 0 router markers, 0 antenna nets
     - 632,591 (54.4% utilization)
   * - :doc:`14-release-1-2` run J
     - d2fc68a
     - GDS with seal ring and fill; ECO stage; sign-off in all modes; stopped at the shift simulation
     - func setup +0.132 (slow, extracted); test modes above +8
     - 0
     - +0.051 (func and capture, fast), +0.082 (shift)
     - 0 at placement, 0 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; SIGNOFF PASS (30 passed, the record compared with figures renewed from its own build)
     - 602,934 (53.79% utilization)
   * - :doc:`14-release-1-2` run K
     - f28eef3 (release 1.2, run J's flow with the record renewed)
     - GDS with seal ring and fill; ECO stage; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.132 (slow, extracted); test modes above +8
     - 0
     - +0.051 (func and capture, fast), +0.082 (shift)
     - 0 at placement, 0 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; SIGNOFF PASS (30 passed); every project script passed
     - 602,934 (53.79% utilization)
   * - :doc:`15-release-1-2-1` run L
     - 226ba99
     - GDS with seal ring and fill; ECO stage; sign-off in all modes; stopped at the shift simulation
     - func setup +0.458 (slow, extracted); capture and shift above +9
     - 0
     - +0.051 (func and capture, fast), +0.083 (shift)
     - 0 at placement, 0 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; SIGNOFF FAIL on the record alone (29 passed), which its clone held from release 1.2
     - 601,648 (53.76% utilization)
   * - :doc:`15-release-1-2-1` run M
     - 1946159 (release 1.2.1, run L's flow with the record renewed)
     - GDS with seal ring and fill; ECO stage; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.458 (slow, extracted); capture and shift above +9
     - 0
     - +0.051 (func and capture, fast), +0.083 (shift)
     - 0 at placement, 0 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; SIGNOFF PASS (30 passed); every project script passed
     - 601,648 (53.76% utilization)
   * - :doc:`16-release-1-2-2` run N
     - c7e06e5
     - GDS with seal ring and fill; ECO stage; hand-off views (``make build/pnr/final.gds views``); the record renewed from its build
     - func setup +0.129 (slow, extracted, ECO report); test modes above +9
     - 0
     - +0.055 (func and capture, fast), +0.062 (shift)
     - 0 at placement, 0 in the route stage
     - 0 router violations; 0 antenna nets; TopMetal2 wide-space check 0 markers; strict SRAM-input deck 18 markers, worst 163.3
     - 601,650 (53.76% utilization)
   * - :doc:`16-release-1-2-2` run O
     - ca62ee0 (release 1.2.2, run N's flow with the record renewed)
     - GDS with seal ring and fill; ECO stage; sign-off in all modes (one ``make signoff`` from a clean checkout)
     - func setup +0.129 (slow, extracted); capture and shift above +9
     - 0
     - +0.055 (func and capture, fast), +0.062 (shift)
     - 0 at placement, 0 in the route stage
     - 0 router violations; DRC and LVS clean; 0 antenna nets; TopMetal2 wide-space check 0 markers; SIGNOFF PASS (30 passed); every project script passed, the TopMetal2 wide-space check among them
     - 601,650 (53.76% utilization)
