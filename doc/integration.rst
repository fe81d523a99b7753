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

Test mode is entered with ``test_mode`` high and the 30 MHz test clock on ``core_clk``. In shift mode (``scan_en``
high) the eight chains run from ``in_data[7:0]`` to ``vid_data[7:0]``. Chains 0 to 2 (group A) shift on the first
test-clock edge after ``scan_en`` rises, chains 3 to 5 (group B) on the second and chains 6 and 7 (group C) on the
third, and so on, so each chain shifts once every three test-clock cycles. The tester drives inputs 13.333 ns after a
test-clock edge and strobes outputs 13.333 ns before the next one. Capture is one test-clock cycle with ``scan_en`` low.
Every SRAM is disabled while ``scan_en`` is high.

The chain lengths and the flip-flops of each chain, in order, are written by the scan stage to
``build/pnr/scan_chains.rpt``. This document is a draft until the final database exists; the lengths of the placed
database are in ``runs/``.
