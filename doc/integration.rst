Integration notes
=================

These notes are for the team that places rotorua-vdec on a board or in a test program. The chip is one flat level
with its pad ring, so it is handed over as a complete die: GDS with seal ring and fill, and the views that the
Makefile writes from the final database.

Supplies and pads
-----------------

The core runs from 1.2 V (VDD, VSS) and the pad ring from 3.3 V (IOVDD, IOVSS). Each core rail has six pads, two on
the north and south edges and one on the east and west edges, and each I/O rail has five. The order of the pads on
every edge is the one in the specification (Pads), and ``scripts/check_floorplan.tcl`` holds the layout to it. The
:doc:`pad_order` table gives every pad with its instance, edge, position and bond-pad coordinates. It is generated from
the final database by ``make pad-order``, so it follows the layout when the floorplan changes. Signal
outputs use the kit's 30 mA output cell, sized for the 8 pF board load.

Board notes
-----------

Ingress
~~~~~~~

The MAC forwards ``in_clk`` (100 MHz) with its data. ``in_data``, ``in_valid``, ``in_sop`` and ``in_eop`` must be
valid from 1.0 to 4.5 ns after the rising edge of ``in_clk`` at the pins, and the chip takes them on the next rising
edge. ``in_hold`` is asynchronous and the MAC synchronizes it. The MAC must stop within four ``in_clk`` cycles of
seeing ``in_hold`` high, and it must be able to hold at least 2,048 bytes while ``in_hold`` stays high.

The 2,048 bytes come from the start rule. The bank of precinct k is freed when line 2k - 4 (the last line of precinct k
- 2) has ended, and a source that spreads its precincts evenly has by then sent 960 (L - 3) bytes of the waiting
precinct, where L is the latency in lines from the first byte to line 0. L is at most 5.13, which gives about 2,045
bytes, within the 2,048. ``in_hold`` is also high while ``rst_in_n`` or ``rst_core_n`` is asserted and until the ingress
FIFO is out of reset on both sides.

Start latency
~~~~~~~~~~~~~

The raster runs freely from the release of ``rst_vid_n`` and sends vertical blanking until a frame is announced, which
happens when the first byte of precinct 0's header has arrived. Active video then starts 4.13 to 5.13 lines later (122.3
to 151.9 us at 29.63 us a line). A source that must show a frame at a given line has to start its codestream at least
5.13 lines ahead. Each following precinct must be in before its first line's slot, or the two lines are sent black and
counted in UNDERFLOWS.

Forwarded clocks
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Phase at the pins
   * - ``in_clk``
     - from the MAC
     - 100 MHz
     - data valid 1.0 to 4.5 ns after its rising edge, taken on the next rising edge
   * - ``vid_refclk``
     - from the board
     - 74.25 MHz
     - launches ``vid_data`` inside the chip on its rising edge
   * - ``vid_clk``
     - to the video receiver
     - 74.25 MHz
     - ``vid_refclk`` inverted and delayed by about 2 ns at the slow corner, so its rising edge comes about half a
       period (6.7 ns) plus 2 ns after the launching edge

The receiver samples ``vid_data`` on the rising edge of ``vid_clk``. The data meets 5.4 ns of setup and 1.0 ns of
hold there at both corners, with 8 pF on every pin, so ``vid_clk`` and ``vid_data`` must be routed with matched
lengths. ``vid_clk`` is held low while ``test_mode`` is high. ``spi_sclk`` runs at up to one eighth of the core clock
and ``irq`` is a level.

``vid_clk`` is high for less than half its period, because the ``vid_refclk`` input pad delays the falling edge more
than the rising one. With ``vid_refclk`` high for exactly half its period at the pin, run I gives ``vid_clk`` a high
time of 5.92 ns (43.9%) at the slow corner and 6.11 ns (45.3%) at the fast corner. Every point of ``vid_refclk`` high
time above 50% takes one point from ``vid_clk``, so with ``vid_refclk`` inside 45 to 55% the receiver sees ``vid_clk``
high for 38.9 to 50.3% of the period. The receiver's minimum clock high and low times must allow that.

Board clocks
~~~~~~~~~~~~

``core_clk``, ``in_clk`` and ``vid_refclk`` each enter through an input pad whose output falls later than it rises. At
the slow corner the gap is 0.55 ns with a sharp input edge and grows by about half of any extra time that the falling
edge takes at the pin. The chip's timing assumes a ``sg13g2_buf_4`` driving each pin, which gives edges of 0.53 ns
rising and 0.41 ns falling (10 to 90%) at the pad at the slow corner. The board must drive each of the three clocks:

- high for 45 to 55% of the period at the pin;
- with rising and falling edges of at most 0.5 ns (10 to 90%) at the pin.

Many crystal oscillators have slower edges than this, so the clocks should come through a clock buffer placed
near the chip. The falling edge sets the high time at the registers, as run I shows at the slow corner for a clock
that is high for exactly half its period at the pin:

.. list-table::
   :header-rows: 1

   * - Falling edge at the pin (10 to 90%)
     - ``core_clk`` high at the registers
     - ``in_clk`` high at the registers
     - ``vid_refclk`` high at the registers
     - ``vid_clk`` high at its pin
   * - 0.13 ns
     - 58.3%
     - 56.2%
     - 54.2%
     - 44.2%
   * - 0.40 ns
     - 59.2%
     - 57.1%
     - 54.9%
     - 43.6%
   * - 0.67 ns
     - 60.6%
     - 58.2%
     - 55.7%
     - 42.7%
   * - 1.33 ns
     - 64.7%
     - 61.8%
     - 58.4%
     - 40.1%
   * - 2.67 ns
     - 72.7%
     - 68.8%
     - 63.6%
     - 34.9%

The specification budgets 35 to 65% high time at the registers (Clocks, resets and modes, Duty cycle). A clock high
for 55% of the period with 0.5 ns edges stays inside it. The test clock's period of 33.333 ns leaves the tester far
more room, and its 50% duty in the tester timing below stands.

Reset order
~~~~~~~~~~~

Each domain has its own reset pin, asserted asynchronously and released through a synchronizer on its own clock, so
the clock of a domain must run while its reset is released. The order at power-up is:

#. Apply the supplies and start ``core_clk``, ``vid_refclk`` and, once the MAC runs, ``in_clk``.
#. Hold ``rst_core_n``, ``rst_in_n`` and ``rst_vid_n`` low together for at least 250 ns with the clocks running.
#. Release them. The order does not matter, because the core discards input until both neighbours' released resets
   have come back through its synchronizers, and ``in_hold`` stays high until the ingress FIFO is out of reset.
#. The MAC sends the first ``in_sop`` once ``in_hold`` is low.

A single reset later drops frames. ``rst_in_n`` alone drops the frame being received, and ``rst_vid_n`` alone drops
every frame that the core holds. The decoder resumes at the next ``in_sop``.

Test protocol
-------------

Test mode puts the 30 MHz test clock on ``core_clk``. The clock muxes pass it to the ingress and video domains as
well, so every register runs on it, and ``in_clk`` and ``vid_refclk`` may be left running or stopped. Each domain's
reset comes straight from its pin in test mode.

Mode pins
~~~~~~~~~

The mode pins change in this order:

#. With the three resets low, raise ``test_mode`` and then start the test clock. ``test_mode`` stays high for the
   whole test and changes only while the resets are low.
#. Raise ``scan_en``, keep the resets low for at least 8 test-clock cycles (250 ns), and release all three 13.333 ns
   after a rising edge. The next rising edge is shift edge 1.
#. Shift: ``scan_stagger`` clocks group A on edge 1, group B on edge 2 and group C on edge 3, and repeats, so every
   chain moves one bit in three test-clock cycles.
#. Capture: lower ``scan_en`` 13.333 ns after the last shift edge. The next edge clocks every group at once. Raise
   ``scan_en`` again 13.333 ns after the capture edge, and the stagger starts again at group A on the next edge.

Shift edges are always counted from the first rising edge with ``scan_en`` high, because the stagger's ring is held
at group A while ``scan_en`` is low. Every SRAM is disabled while ``scan_en`` is high, and the SRAMs are not in the
chains.

Tester timing
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Test clock
     - ``core_clk``, 33.333 ns (30 MHz), 50% duty
   * - Inputs (``in_data[7:0]``, ``scan_en``, resets)
     - change 13.333 ns (40% of the period) after the rising edge
   * - Strobe (``vid_data[7:0]``)
     - 13.333 ns (40% of the period) before the next rising edge, 20.0 ns after the edge
   * - Outputs strobed in shift
     - ``vid_data[7:0]`` only, with ``vid_clk`` held low
   * - Output load
     - 8 pF

Chains
~~~~~~

Scan inputs are ``in_data[7:0]`` and scan outputs ``vid_data[7:0]``, chain k from ``in_data[k]`` to
``vid_data[k]``. A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from one clock gate's tree to
another. It is not a scan cell and adds no bit to the chain. Two clock gates of the output formatter
(``u_out.u_cg_luma`` and ``u_out.u_cg_second``) shift with group B, although the RTL names group C for them, so that
every chain lies within 2% of the mean.

.. include:: scan_chains.rst

Exit checks
~~~~~~~~~~~

- ``scripts/scan_shift.sh`` writes the netlist of the final database, puts the layout's test-clock phases in front
  of it, and shifts every chain in the staggered order, once per corner (slow and fast) with a random pattern and
  once with the flush pattern. The phases are the test-clock arrival at every flip-flop, latch and clock gate, and
  the delay from each launch to every scan data and shift-enable input, taken from the extracted parasitics. A chain
  passes when it delivers its pattern after exactly its reported length and never moves on another group's edge.
- ``scripts/scan_capture.sh`` loads random patterns through the chains of the same netlist, gives one capture edge
  with the layout's phases at the slow and fast corners, shifts the chains out and compares every scan flip-flop's
  captured bit with a run on ideal clocks (specification, Capture simulation).
- ``scripts/scan_groups.tcl`` traces every scan flip-flop to its clock gate and the gate to its stagger bit, and
  fails if one edge clocks more than 40% of the scan flip-flops.
- ``make check-scan-bad`` (part of ``make test``) shows that both fail on a bad input: a database whose clock gates
  all take the first stagger bit, and a chain report that puts chain 3 in group A.

Setup in capture, the SRAM read paths and the paths from and to the pins are covered by static timing in the capture
mode of sign-off, not by the capture simulation.
