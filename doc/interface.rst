rotorua-vdec interface
======================

This is what the chip shows at its pins and in its registers, in enough detail to verify it from outside. The
decoding rules (codestream subset, reconstruction, raster timing) are in ``doc/spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - 115 MHz core clock; the 30 MHz test clock in test mode
   * - ``in_clk``
     - in
     - own
     - 100 MHz clock forwarded by the MAC with its data
   * - ``in_data[7:0]``
     - in
     - ``in_clk``
     - codestream byte, valid 1.0 to 4.5 ns after the rising edge; scan inputs of chains 0 to 7 in shift mode
   * - ``in_valid``
     - in
     - ``in_clk``
     - ``in_data`` holds a byte in this cycle
   * - ``in_sop``
     - in
     - ``in_clk``
     - with ``in_valid``: first byte of a frame (the ``FF`` of SOC)
   * - ``in_eop``
     - in
     - ``in_clk``
     - with ``in_valid``: last byte of a frame (the ``11`` of EOC)
   * - ``in_hold``
     - out
     - none
     - stop sending; asynchronous, synchronized by the MAC
   * - ``vid_refclk``
     - in
     - own
     - 74.25 MHz board reference
   * - ``vid_clk``
     - out
     - own
     - forwarded video clock, ``vid_refclk`` inverted and delayed; held low while ``test_mode`` is high
   * - ``vid_data[19:0]``
     - out
     - ``vid_clk``
     - BT.1120 video, Y on bits 19 to 10 and C on 9 to 0; bits 7 to 0 are the scan outputs while ``test_mode`` is high
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - none
     - SPI target, oversampled by the core clock
   * - ``spi_miso``
     - out
     - none
     - SPI read data, 0 outside a read's data bits
   * - ``irq``
     - out
     - none
     - level interrupt, high while an enabled status bit is set
   * - ``rst_core_n``, ``rst_in_n``, ``rst_vid_n``
     - in
     - none
     - active-low resets of the core, ingress and video domains, at least 250 ns long
   * - ``test_mode``
     - in
     - none
     - static; 1 selects the test clock and pin resets
   * - ``scan_en``
     - in
     - ``test_clk``
     - 1 shifts the scan chains (test mode only)

Every output drives 8 pF. In test mode every input is driven 13.333 ns after the test-clock edge and every output is
strobed 13.333 ns before the next edge.

Ingress
-------

A byte is taken on each rising edge of ``in_clk`` with ``in_valid`` high. ``in_hold`` rises when the ingress FIFO has
fewer than 12 of its 32 entries free. The MAC must stop within four ``in_clk`` cycles of seeing it, and bytes sent
after that may be lost: a byte that finds the FIFO full is dropped, which later shows as a stream error. ``in_hold``
is also high from the assertion of ``rst_in_n`` or ``rst_core_n`` until the FIFO is out of reset on both sides, so no
byte is taken while the logic behind the port is in reset. ``in_sop`` and ``in_eop`` are only read with ``in_valid``.

The parser starts a frame at a byte with ``in_sop``. After a frame's EOC, a stream error, a dropped frame or a reset it
discards bytes up to the next ``in_sop``, without an error. An ``in_sop`` inside a frame ends that frame as a stream
error and starts a new one at that byte. While decoding is enabled, an ``in_sop`` byte other than ``FF`` is a wrong SOC
and another stream error, so ERRORS counts two for such a byte inside a frame.

Video
-----

The raster and the codes are specified in ``doc/spec.rst`` (Video output). Data changes on the rising edge of the
video clock and meets 5.4 ns of setup and 1.0 ns of hold against ``vid_clk`` at the board. Active lines carry the
decoded picture, or black (Y 64, C 512) for an underflowed line and for the rest of a dropped frame. Between frames
the raster sends vertical blanking lines.

SPI
---

SPI mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes after the falling
edge. ``spi_sclk`` may run at up to one eighth of the core clock (14.3 MHz) with each level held at least four core
cycles. A transfer is 24 bits, most significant first, with ``spi_cs_n`` low throughout: a read bit (1 reads), a 7-bit
address, and 16 data bits. For a read the chip drives the register's value on the 16 data bits, taken when the
address is complete. For a write the value is taken when the 24th bit arrives. A transfer cut short by ``spi_cs_n``
writes nothing. ``spi_cs_n`` must stay high for at least four core cycles between transfers.

A host must allow 28 ns at the pins from a falling edge of ``spi_sclk`` to the new bit on ``spi_miso``. The fall
passes a two-flop synchronizer, and ``spi_miso`` follows the second stage through logic, without a register. The
constraints bound the two pad paths, and sign-off times them at every corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Delay
   * - pin ``spi_sclk`` to the first stage, with its setup
     - at most 2.5 ns
   * - wait for the sampling edge of the core clock
     - at most 8.7 ns
   * - second synchronizer stage
     - 8.7 ns
   * - registers to pin ``spi_miso``, with 8 pF
     - at most 8.0 ns
   * - total
     - at most 27.9 ns

With each level four core cycles long (34.8 ns, 14.3 MHz), the host keeps 6.8 ns of setup before the next rising
edge.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x5844
     - chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0001
     - bit 0 decode enable; bit 1 underflow interrupt enable; bit 2 stream error interrupt enable; bit 3 stream
       break interrupt enable
   * - 0x02
     - STATUS
     - RW1C
     - 0x0000
     - bit 0 a line underflowed; bit 1 a stream error; bit 2 a stream break (a neighbour's reset seen by the core, not
       set by resets of the ingress or video domain that overlap the core's own reset, as at power-up); bit 3 a frame
       was completed
   * - 0x03
     - UNDERFLOWS
     - RO, write clears
     - 0
     - lines sent black because their precinct was not ready, saturating at 0xFFFF
   * - 0x04
     - ERRORS
     - RO, write clears
     - 0
     - stream errors, saturating
   * - 0x05
     - FRAMES
     - RO, write clears
     - 0
     - frames whose EOC was accepted, saturating
   * - 0x06
     - LEVEL
     - RO
     - 0
     - bits 5 to 0 ingress FIFO entries seen by the core; bit 8 bank A busy; bit 9 bank B busy
   * - 0x07
     - PRC_CYCLES
     - RO, write clears
     - 0
     - most core cycles from a bank's first write to the end of its horizontal synthesis
   * - 0x08
     - SYNTH_CYCLES
     - RO, write clears
     - 0
     - most core cycles of one horizontal synthesis

Other addresses read 0 and ignore writes. Unused bits read 0. ``irq`` is the OR of STATUS bits 0 to 2, each masked by
its CTRL enable, registered in the core domain.

Requests that meet
------------------

Where two requests can meet on one register, bank or resource, the outcome is fixed as follows.

- A STATUS bit whose event comes in the cycle of its write-1-to-clear stays set. A counter cleared in the cycle of an
  event reads 1 afterwards. Maxima cleared in the cycle of a new value keep the new value.
- A write to CTRL takes effect in the next core cycle. Clearing decode enable lets the frame in progress finish; the
  parser then discards bytes from the next ``in_sop`` on, and ``in_hold`` still follows the FIFO, so the MAC is never
  stopped for good. Setting it again takes effect at the next ``in_sop``.
- A read returns the register's value in the core cycle after the address bits are complete. An event after that
  cycle is not in the value read.
- The unpacker, the lifting engine and the formatter never meet on a macro: each bank state has one owner, and in the
  vertical pass the lifting engine uses even cycles and the formatter odd cycles. The formatter never reads a column
  word before the vertical pass has written it. Assertions in the RTL check both in every bench run.
- The parser waits for a free bank before it decodes a precinct, so the stream stalls (and ``in_hold`` rises) rather
  than overwriting a bank that is still in use.
- A reset in the middle of a transfer: bytes in flight when ``rst_in_n`` or ``rst_core_n`` falls are lost, and the
  frame being received is dropped. A video reset drops every frame that the core holds and restarts the raster. An SPI transfer cut by ``rst_core_n`` writes
  nothing, and one in flight when it ends is ignored until ``spi_cs_n`` has been high.
- A frame's first byte that arrives while the raster is still running the previous frame waits for a free bank; its
  active video starts after the previous frame's last line and at least four blanking lines.
