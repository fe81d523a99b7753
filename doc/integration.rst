Integration notes
=================

These notes are for the team that places rotorua-vdec on a board or in a test program. The chip is one flat level
with its pad ring, so it is handed over as a complete die: GDS with seal ring and fill, and the views that the
Makefile writes from the final database.

Supplies and pads
-----------------

The core runs from 1.2 V (VDD, VSS) and the pad ring from 3.3 V (IOVDD, IOVSS). Each core rail has six pads, two on
the north and south edges and one on the east and west edges, and each I/O rail has five. The order of the pads on
every edge is the one in ``doc/spec.rst`` (Pads), and ``scripts/check_floorplan.tcl`` holds the layout to it. Signal
outputs use the kit's 30 mA output cell, sized for the 8 pF board load.

Board timing
------------

- Ingress: ``in_data``, ``in_valid``, ``in_sop`` and ``in_eop`` must be valid from 1.0 to 4.5 ns after the rising edge
  of ``in_clk`` at the pins. The MAC must stop within four ``in_clk`` cycles of ``in_hold`` and hold at least 2,048
  bytes while it is high.
- Video: ``vid_data`` meets 5.4 ns of setup and 1.0 ns of hold against the rising edge of ``vid_clk`` at the board,
  with 8 pF on every pin. Route ``vid_clk`` and ``vid_data`` with matched lengths.
- ``spi_sclk`` runs at up to one eighth of the core clock. ``irq`` is a level.
- Every reset pin must be held low for at least 250 ns. The resets may be released in any order.

Test protocol
-------------

Test mode is entered with ``test_mode`` high and the 30 MHz test clock on ``core_clk``. ``test_mode`` is static for
the whole test. The test clock reaches every register, including those of the ingress and video domains, through the
clock muxes, so ``in_clk`` and ``vid_refclk`` may be left running or stopped.

In shift mode (``scan_en`` high) the eight chains run from ``in_data[7:0]`` to ``vid_data[7:0]``. The groups shift
on successive test-clock edges, so each chain moves one bit every three test-clock cycles:

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Shifts on edge
     - Scan flip-flops
     - Lockup latches
     - Scan input
     - Scan output
   * - 0, 1, 2
     - A
     - 1, 4, 7, ...
     - 511, 511, 511
     - 7, 10, 4
     - ``in_data[0]`` to ``in_data[2]``
     - ``vid_data[0]`` to ``vid_data[2]``
   * - 3, 4, 5
     - B
     - 2, 5, 8, ...
     - 518, 518, 518
     - 16, 7, 7
     - ``in_data[3]`` to ``in_data[5]``
     - ``vid_data[3]`` to ``vid_data[5]``
   * - 6, 7
     - C
     - 3, 6, 9, ...
     - 517, 517
     - 8, 3
     - ``in_data[6]``, ``in_data[7]``
     - ``vid_data[6]``, ``vid_data[7]``

Edges are counted from the first rising test-clock edge after ``scan_en`` rises. Loading the longest chain takes
3 x 518 = 1,554 test-clock cycles. Lockup latches hold data across clock-tree boundaries and are not scan cells, so they
add no bit to a chain. Group A holds 37.2%, group B 37.7% and group C 25.1% of the 4,121 scan flip-flops. Two clock
gates of the output formatter (``u_out.u_cg_luma`` and ``u_out.u_cg_second``) shift with group B, although the RTL names
group C for them.

Tester timing:

- inputs (``in_data``, ``scan_en``) change 13.333 ns after a rising test-clock edge;
- outputs are strobed 13.333 ns before the next rising edge;
- capture is one test-clock cycle with ``scan_en`` low, after which ``scan_en`` rises again 13.333 ns after the
  capture edge;
- every SRAM is disabled while ``scan_en`` is high, and the SRAMs are not part of the chains;
- ``vid_clk`` is held low in test mode and is not strobed.

The order of the flip-flops in each chain is written by the scan stage of the flow to ``build/pnr/scan_chains.rpt``.
The figures above come from the placed and stitched database of ``make scan`` in the build ``h_scan_build``
(``runs/05-scan-shift-and-balance.rst``); the chains are not changed after stitching.
