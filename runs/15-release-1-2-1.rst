Release 1.2.1: repairs of release 1.2
=====================================

Release 1.2 (``f28eef3``, run K) was checked at its pins against the requirements, BT.1120 and our documents, and
eight faults were found: six in the RTL, one in the constraints and one in the hand-off views. This release mends all
of them in one new layout. The frame-completion interrupt of release 1.3 is not part of it. Two whole runs were made:

- run L, ``make signoff THREADS=8`` from a fresh clone of ``226ba99``, the first layout of the repaired RTL and
  constraints. The record was renewed from its build (``1946159``).
- run M, the same from a fresh clone of ``1946159``, which differs from ``226ba99`` only in documents, proofs, the
  pause sweep and the renewed record. Run M is the release run.

Faults and tests
----------------

Each RTL fault has a directed test in the project's bench that fails on release 1.2's RTL and passes after the mend.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test and its result on release 1.2's RTL
   * - A drop freed both banks, cleared the lifting job sequence and the frame sequence numbers, emptied the frame
       queue and blackened the raster's frame, so a complete frame ahead of a bad one lost lines or was never shown
     - ``precinct_buf`` marks the banks of the frame being received and frees only those; ``lift53`` aborts only a
       job in them; ``out_fmt`` removes only that frame's queue entry or blackens only its own run
     - new run ``drops``: ``frame 0 (drop) line 6 has CRC 00237ecf, the model gives beddaca9``
   * - SPI reads failed at four core cycles a level: ``spi_miso`` changed three core cycles after the synchronizer
       first sampled a fall, 31 to 39.7 ns at the pins
     - ``spi_miso`` follows the second synchronizer stage through logic, without a register, so the new bit is out
       one cycle after the synchronized fall; the constraints bound the two pad paths
     - run ``spi``, every level four core cycles at a random phase, ``spi_miso`` sampled 10 ns before each rise:
       ``ID reads 2c22, expected 5844``
   * - A transfer in flight when ``rst_core_n`` ended was decoded, because the chip-select synchronizer reset to 1
     - the synchronizer resets to 0, so a transfer is armed only after ``spi_cs_n`` has been high
     - run ``spi``: CTRL reads 000e after the write of 0xF00E (checked with the SPI latency mend alone on the old RTL);
       ``spi_miso`` high inside the ignored transfer
   * - ``rst_core_n`` between an EAV and its SAV gave them different V bits
     - the V bit is a register of the video domain, loaded at the EAV
     - run ``resets``: ``SAV and EAV of one line differ in V``
   * - An ``in_sop`` byte that ends a frame and is a wrong SOC counted one stream error
     - ``hdr_parser`` gives two error events for such a byte, and the event counters add up to two a cycle
     - run ``corrupt``: ``ERRORS 000c, expected 000d``
   * - ``a_rotates`` fired on shift edge 1 of the documented protocol
     - the assertion judges no edge whose previous edge was in reset; every rotation out of reset is still checked
     - run ``shift``, a fifth burst entered by the documented protocol: ``a_rotates`` fails at 42.9 us
   * - ``scan_en`` was held by case analysis in every mode, so its input delay timed nothing
     - ``capture.sdc`` times it as data; the scan output muxes follow ``test_mode`` alone
     - sign-off's capture timing (below)
   * - The slow and fast SPEF views were one nominal extraction under two names
     - each corner's SPEF scales the extraction's capacitance by its own factor, and each model reads its own
     - the views' headers (below)

The SPI test samples ``spi_miso`` 10 ns before each rising edge, which stands for the pads. The specification's
figure (``doc/interface.rst``, SPI) counts the pads from the constraints instead: 2.5 ns from the ``spi_sclk`` pin to
the first stage, up to two core periods, and 8.0 ns from the registers to the ``spi_miso`` pin with 8 pF, 27.9 ns in
all, so a host allows 28 ns and keeps 6.8 ns of setup at 14.3 MHz. Run L's sign-off at the slow corner reads 1.275 ns
plus 0.444 ns of setup on the way in and 5.880 ns on the way out (slack 0.781 and 2.120 ns).

The fault 1 run holds five bad frames after a 10-line frame, a 2-line frame waiting in the queue while a sixth is
dropped, and ``rst_in_n`` pulsed while a complete 4-line frame is on the raster. Only the wrong-SOC frame follows the
10-line frame directly; the others follow the previous bad frame while it is still shown, and the waiting frame has
2 lines rather than 4, to keep the bench within its time. Each case was also run alone on release 1.2's RTL in a copy
of the bench that is not kept, and each failed there. ``rst_vid_n`` still drops every frame that the core holds,
since the raster restarts.

Scan enable in capture
----------------------

Capture now times ``scan_en`` from its pin, 13.333 ns after the test clock's edge. On release 1.2's layout at the
tree stage (placement estimate, slow corner) the internal endpoints met with +3.68 ns, but the path to the scan
outputs did not:

.. code-block:: text

   Startpoint: scan_en (input port clocked by test_clk)
   Endpoint: vid_data[0] (output port clocked by test_clk)
                            13.33   13.33 v input external delay
      0.04    0.25    0.85   14.43 v u_pad_scan_en.u_cell/p2c (sg13g2_IOPadIn)
      ...
      0.23    1.44    1.35   19.32 ^ u_core.g_scan_out[0].u_scan_mux.u_cell/X (sg13g2_mux2_1)
      8.00    2.09    4.18   24.28 ^ g_pad_vid_data[0].u_pad.u_cell/pad (sg13g2_IOPadOut30mA)
                                   -5.28   slack (VIOLATED)

The tester strobes the first unload bit 20 ns after the capture edge, 6.667 ns after ``scan_en`` rises, and the two
pads alone take about 5 ns of the 5.67 ns left after the uncertainty. No output is strobed in capture, so the scan
output muxes now select the chains whenever ``test_mode`` is high. In run L's sign-off every capture item passes, and
the worst path from ``scan_en`` (to the SCE pin of ``u_pbuf.u_cg_ctrl``) has +10.227 ns at the slow corner.

Views
-----

Sign-off's own parasitics scale the capacitance unit by 1.12 at the slow corner and 0.88 at the fast one. The views
now do the same from one nominal extraction. Run L's views:

.. code-block:: text

   rotorua_vdec_slow.spef:    *C_UNIT 1.12 PF *R_UNIT 1 OHM
   rotorua_vdec_typical.spef: *C_UNIT 1 PF *R_UNIT 1 OHM
   rotorua_vdec_fast.spef:    *C_UNIT 0.88 PF *R_UNIT 1 OHM

Before, both files carried ``*C_UNIT 1 PF``, and the typical model read the slow file.

Stages of run L
---------------

The place stage's estimate had no global-route overflow, and the route stage ended with 0 overflow, 0 router markers,
setup +0.577 ns and hold +0.005 ns on its own extraction. The ECO stage's report:

.. code-block:: text

                                   setup     hold     hold     hold  slew pins   cap pins  antenna   router
                                    func     func  capture    shift  slow/fast  slow/fast     nets  markers
   routed, extracted               0.054    0.001    0.001    0.082       15/0        0/0        0        0
   test clock routed, extracted: u_core.u_vid_clk_mux.u_cell/A1 slow +0.139 fast -0.017 centre +0.061 ns (tolerance 0.050)
   test clock: sg13g2_buf_2 clkbuf_delay20723 removed, -0.072 ns, centre offset -0.011 ns expected
   timing round 1, routed          0.458    0.051    0.051    0.083        0/0        0/0        2        0
   antenna round 1, routed         0.458    0.051    0.051    0.083        0/0        0/0        0        0
   spare cells: 378 present as planned
   after the ECO, extracted        0.458    0.051    0.051    0.083        0/0        0/0        0        0

Setup at the slow corner rose from +0.132 ns (run K) to +0.458 ns. In sign-off the worst setup figure is now the
recovery of the core reset at ``u_lift.slot_q[5]`` (+0.458 ns), and the worst register path a clock-gate enable in
``precinct_buf`` (+0.520 ns). Which change moved run K's worst path was not examined.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run K wall time (s)
     - Run M wall time (s)
   * - place
     - 99
     - 235
   * - tree
     - 201
     - 348
   * - route
     - 460
     - 1,206
   * - antenna
     - 105
     - 242
   * - ECO
     - 894
     - 1,128
   * - finish (fill)
     - 65
     - 129

Run M shared the machine with run L's sign-off, its strict antenna run and the CI run, so its stage times are longer.

Sign-off
--------

Run L's ``signoff run`` passed every check but the record, which its clone still held from release 1.2:

.. code-block:: text

   FAIL  record       15 of 20 items passed, 0 s
           fail excepted_endpoints: 8498, recorded as 8484 (within 0.02)
           fail exceptions: 39, recorded as 38 (within 0.02)
           fail max_delays_ns: 19.196, recorded as 8.696 (within 0.174)
           fail setup_slack_ns: 0.45808, recorded as 0.13179 (within 0.174)
           fail timed_endpoints: 41082, recorded as 36701 (within 734)
   SIGNOFF FAIL rotorua_vdec (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record was renewed from run L's build in a clone of ``d9a51f0`` (``signoff run --record`` on the design, bench,
size, placement, slack, exceptions, routing, goals, constrained, sdc and power checks) and committed as ``1946159``.
Run L's make target was then stopped in its shift simulation, so that run M's would have the machine's memory.

Run M rebuilt run L's layout: ``final.def`` and the ECO report are equal, and every sign-off figure is equal but the
bench's run time. Its sign-off:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rotorua_vdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

Power at the typical corner is 93.6 mW (run K 93.9 mW), and the worst static drop is 4.45 mV (0.37%) at
``ANTENNA_329`` against run K's 5.18 mV. Why the worst point moved was not traced. Shift mode: 19.3 mW and 1.10 mV.

``scripts/antenna_strict.sh`` on run L's GDS: 12 markers, worst ratio 163.3, none over 220 (run K's layout: 16,
worst 197.7). Its first try stopped at the end, since klayout took the relative report path from the GDS's folder;
the script now passes absolute paths. ``strmcmp`` finds run L's and run M's GDS files equal.

The project's scripts in run M's make target
--------------------------------------------

.. code-block:: text

   SCAN SHIFT PASS at slow fast
   slow: 16 patterns, 66048 flip-flop captures compared, 0 mismatches
   slow: group boundaries crossed 6 of 6 (A>B, A>C, B>A, B>C, C>A, C>B), boundary flip-flops that changed at capture 835 of 1630
   slow: lockup latches whose bit changed at capture 51 of 62, that carried both values after capture 62, crossed either way 62 of 62
   fast: 16 patterns, 66048 flip-flop captures compared, 0 mismatches
   SCAN CAPTURE PASS
   mode func    slow clock core_clk   sinks  3747 latency  2.624 ..  3.058 ns skew  0.433 ns
   mode func    fast clock core_clk   sinks  3747 latency  1.148 ..  1.344 ns skew  0.196 ns
   mode func    slow clock core_clk   pins   3876 high  4.914 ..  5.077 ns duty  56.5 ..  58.4 % of 8.696 ns
   mode func    slow clock vid_clk    pins      1 high  5.904 ..  5.922 ns duty  43.8 ..  44.0 % of 13.468 ns
   CLOCK TREE PASS
   hold buffer share 1.16% of the standard-cell area, limit below 10%
   utilization       53.76 %   specification 53% +- 1.0
   nor2   sg13g2_nor2_1         27      358.8  u_core.u_pbuf.u_bank_b0.u_macro_2510 at (1332.5, 1738.8)
   SPARE REACH PASS

Every project script in the make target passed, and it ended with exit 0 after 11,882 s; the machine was shared
with run L's sign-off and strict antenna run and a CI run. Afterwards, on its build: the scan groups (37.2%, 37.6% and
25.1% of the 4,128 scan flip-flops), the scan tables (chains of 512 to 519 flip-flops, 62 lockup latches), the shift
activity comparison (1.006), the IR maps, the pad order, the spare cell list and the pictures.

The core clock's skew at the slow corner rose from 0.340 ns (run K) to 0.433 ns, inside the 0.6 ns limit and the
0.5 ns aim, and its insertion from 2.958 to 3.058 ns, inside the 3.5 ns limit and the 3.3 ns aim. The cause was not
traced. Hold buffers fell from 545 to 427 cells.

Not done: run L's shift and capture simulations (stopped for memory), a trace of the skew and drop changes above,
and the release 1.3 ECO, which waits for this release.
