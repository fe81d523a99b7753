rotorua-vdec specification
==========================

rotorua-vdec decodes a JPEG XS codestream of 1080p30 video, 4:2:2 with 10 bits a sample, and drives it as 20-bit
BT.1120 video with a forwarded clock. An external MAC strips the IP and RTP headers and hands us the codestream one
byte at a time on an 8-bit source-synchronous port. The chip is one flat level with its pad ring, ``rotorua_vdec``, in
IHP SG13G2. The core runs at 115 MHz and holds about 30,000 cells, 13 SRAM macros and 68 pads.

This document is the plan of record: units, memories and their word layouts, the bank schedule, the codestream subset,
clocks, resets, modes, staggered scan, the floorplan and the sizes and margins derived from them. The ports and
registers are in ``doc/interface.rst``.

Data flow
---------

A precinct is two picture lines. We transform it with one vertical 5/3 level and five horizontal 5/3 levels, so it
carries 7,680 coefficients, or 1,920 code groups of four coefficients. The pipeline is:

- ``in_fifo``: 32-entry byte FIFO from ``in_clk`` to the core clock, which raises ``in_hold``;
- ``hdr_parser``: markers, picture, precinct and packet headers; it routes each packet's count bytes to the count
  decoder and its data bytes to the unpacker;
- ``bpc_decoder``: bitplane counts, one code group a cycle, raw or predicted from the precinct above, held in the
  512x16 SRAM ``u_cnt_ram``;
- ``unpack_dequant``: sign and magnitude bits of each group, deadzone or uniform dequantization, written into a bank;
- ``precinct_buf``: two banks of four 512x64 SRAMs, their states and the access multiplexers;
- ``lift53``: four lanes of inverse 5/3 lifting, five horizontal levels in place and then the vertical level against
  the previous precinct's lines, which it keeps in four more 512x64 SRAMs;
- ``out_fmt``: BT.1120 raster, timing reference codes, the 4:2:2 multiplex, the core-to-video FIFO and the
  forwarded clock.

``spi_regs`` holds the configuration and status registers, and ``scan_stagger`` drives the shift enables of the three
scan groups. ``vdec_core`` joins the units, and ``rotorua_vdec`` adds the pads.

A bank is filled by the unpacker, synthesized in place by the lifting engine and then read by the formatter. Precinct
k uses bank k mod 2 (bank A for even k). The vertical pass on precinct k gives lines 2k-1 and 2k, because line 2k+1
needs the next precinct, so the bank of precinct k drains lines 2k-1 and 2k. Precinct 0 gives line 0 alone. After the
last precinct an end-of-frame pass computes the last line from the line memory into the bank of precinct K (K is the
number of precincts), which the formatter then drains.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Video line
     - 29.63 us
     - 2,200 clocks at 74.25 MHz, 1,125 lines a frame
   * - Precinct window
     - 6,815 core cycles
     - two lines at 115 MHz
   * - Count phases
     - 1,920 cycles
     - one count a cycle for each of the 1,920 groups
   * - Data phases
     - at most 1,920 cycles
     - one nonzero group a cycle, four zero groups a cycle, and no faster than the bytes arrive
   * - Horizontal synthesis
     - about 2,000 cycles
     - 7,440 lifting pairs over four lanes is 1,860 cycles, plus the pipeline drain between the 20 passes
   * - Vertical pass
     - about 1,920 cycles
     - 960 column words, one access slot every other cycle
   * - Drain
     - 6,815 cycles
     - two lines at the video rate
   * - Compressed precinct
     - 1,920 bytes at 4 bits a pixel
     - 2,208 core cycles of ingress at 100 MHz

The bank of precinct k is freed once the slot of line 2k-4 (the last line of precinct k-2) has ended. Line 2k-1 is due
two lines later, and its slot event comes at the start of the horizontal blanking before it. So the fill and the
horizontal synthesis of a precinct must fit in one window of 6,815 cycles, counted from the unpacker's first write to
the bank. At four lanes the nominal figure is about 1,920 + 1,700 + 2,000 = 5,600 cycles, which leaves about 1,200
cycles for headers and ingress stalls. The vertical pass may overlap the drain, because it runs in display order and
the formatter reads only column words that the pass has finished. It finishes a column word every four cycles, and
the formatter needs one every 6.2 cycles.

Two lanes would need 3,720 cycles of horizontal synthesis and miss the window. More than four lanes gain nothing,
because four lanes already read two words and write two words of a bank every cycle, which uses all four single-port
macros. ``LANES`` is therefore 4.

The largest precinct that the window allows follows from the same sum. A precinct of C count bytes and D data bytes,
with G1 nonzero groups and G0 zero groups, takes about 150 + 1,920 + max(D / 0.87, G1 + G0 / 4) cycles to fill,
since the ingress delivers 0.87 bytes a core cycle and the count phases hold the ingress back while its FIFO is full.
With 2,000 cycles of synthesis the data phases may take 2,745 cycles, so up to about 2,380 data bytes a precinct fit.
The smooth precinct of 2,400 bytes with 240 count bytes, 2,160 data bytes and three quarters of its groups empty takes
about 150 + 1,920 + 2,483 + 2,000 = 6,553 cycles and fits.

The sustained workload (bench run ``workload``) sends two 32-line frames of noise at 4 bits a pixel, back to back at
the nominal pace of the ingress rules, with the 1080p30 line timing, and then one of them at the full ingress rate.
Its figures at RTL, from ``make bench`` on commit ``21c4711`` (build folder ``build/signoff/rotorua_vdec``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Underflows
     - 0
   * - PRC_CYCLES at the nominal pace
     - 6,125
   * - ``decode_cycles``, PRC_CYCLES at the full ingress rate
     - 6,104
   * - SYNTH_CYCLES
     - 2,002
   * - Frame-rate margin, 6,815 / 6,104 - 1
     - 11.6%, or about 33.5 frames a second for this content

The figures are per precinct, and a frame repeats the same schedule, so they hold for the 540 precincts of a whole
frame of the same content. No 1,080-line frame was run, and a precinct larger than the workload's largest (1,973
bytes) takes longer (see the largest precinct above).

Ingress rules
-------------

The source must deliver each frame within its active lines, at least one precinct every two lines on average. The
MAC must hold at least 2,048 bytes while ``in_hold`` is high. ``in_hold`` rises when the ingress FIFO has fewer than
12 free entries, which covers the pad, the MAC's synchronizer and its stop latency of up to four ``in_clk`` cycles. It
is also high while the ingress or the core domain is in reset. The MAC marks the first byte of every frame's codestream
with ``in_sop`` and its last byte with ``in_eop``.

The 2,048 bytes follow from the start rule below. When the bank of precinct k is freed, line 2k-4 has ended, and a
source that spreads its precincts evenly has sent 960 (L - 3) bytes of precinct k, where L is the latency in lines from
the first byte to line 0. With L at most 5.13 that is about 2,045 bytes.

Codestream subset
-----------------

The codestream follows the structure of ISO/IEC 21122-1 (JPEG XS Part 1: Core coding system): markers, a picture header,
precincts of packets, bitplane counts coded raw or vertically predicted, and the reversible 5/3 wavelet of its Annex E
(Discrete wavelet transformation). It is a subset with our own compact headers, so a conformant JPEG XS stream is not
accepted as it is. No conformance streams were run. Bit strings run from the most significant bit of each byte. Fields
of more than one byte (Lpih, Wf, Hf, Lprc, Lcnt, Ldat) are sent most significant byte first.

.. list-table:: Frame syntax
   :header-rows: 1

   * - Item
     - Bytes
     - Content
   * - SOC
     - 2
     - ``FF 10``
   * - PIH
     - 10
     - ``FF 12``, Lpih = 8, Wf (16 bits), Hf (16 bits), Qpih (8 bits), one reserved byte, sent as zero and not checked
   * - precincts
     - each 5 + packets
     - Lprc (24 bits, the bytes of the 24 packets that follow), Q (8 bits), R (8 bits)
   * - EOC
     - 2
     - ``FF 11``

Wf must be 1920. Hf must be even, from 2 to 1080: 1080 for video, small heights for tests. K = Hf / 2. Qpih selects
the dequantization of the picture: 0 is deadzone, 1 is uniform.

A precinct holds 24 packets in the order p = 12v + 6c + b. v is the vertical band (0 for the low line L, 1 for the
high line H), c the component class (0 luma Y, 1 chroma C) and b the horizontal band (0 LL5, 1 H5, 2 H4, 3 H3, 4 H2,
5 H1). A packet has a flags byte (bit 0 set for predicted counts, other bits zero), Lcnt and Ldat (16 bits each), then
Lcnt bytes of counts and Ldat bytes of data. Band b holds 15, 15, 30, 60, 120 or 240 code groups.

Counts. The count M of a group is the number of bits of its largest quantized magnitude, 0 to 15. Raw counts take
four bits each. A predicted count codes delta = M - M_above, where M_above is the count of the same group in the
previous precinct (0 in precinct 0):

.. list-table::
   :header-rows: 1

   * - delta
     - Code
   * - 0
     - ``0``
   * - positive
     - ``10``, then delta - 1 ones, then ``0``
   * - negative
     - ``11``, then -delta - 1 ones, then ``0``

Data. A group of count 0 takes no bits. A group of count M > 0 takes four sign bits (coefficient 0 first, 1 for
negative) and then M bitplanes of four bits each, coefficient 0 first, from plane M - 1 down to plane 0. Each sub-packet
ends with zero bits up to its byte boundary, which are not checked.

A stream error is any of: a wrong marker, Lpih other than 8, Wf other than 1920, a bad Hf or Qpih, flags bits 7 to 1
set, Q above 15, R above 24, a predicted count outside 0 to 15, packets that do not add up to Lprc, counts or data that
do not fill their sub-packet exactly (codes running past its end, or whole bytes left over), ``in_sop`` inside a frame,
and ``in_eop`` anywhere but on the last byte of EOC. A frame with a stream error is dropped.

Reconstruction
--------------

The coefficient of a group is rebuilt from its quantized magnitude m and sign. The truncation of band b of line v is
T = max(0, Q - G), with G from this table:

.. list-table::
   :header-rows: 1

   * - Line
     - LL5
     - H5
     - H4
     - H3
     - H2
     - H1
   * - L
     - 5
     - 5
     - 4
     - 3
     - 2
     - 1
   * - H
     - 4
     - 4
     - 3
     - 2
     - 1
     - 0

The refinement R of the precinct header keeps one more bitplane in the first R packets, as the refinement of a JPEG XS
precinct header does: their truncation is one less, down to 0. Q runs from 0 to 15 and R from 0 to 24, so the encoder
can meet a byte budget in steps of a few percent.

For m > 0 the magnitude is m * 2^T + 2^(T-1) with deadzone dequantization (T > 0) and m * 2^T with uniform
dequantization, saturated at 32,767. The encoder quantizes to match: deadzone truncates, uniform rounds to the nearest
step.

The inverse transform is the 5/3 lifting of the standard's Annex E, applied per component and per line:

- x[2n] = L[n] - floor((H[n-1] + H[n] + 2) / 4), with H[-1] = H[0];
- x[2n+1] = H[n] + floor((x[2n] + x[2n+2]) / 2), with x[2N] = x[2N-2] at the end of a band of N pairs.

Operands are 16-bit two's complement and each result is wrapped to 16 bits. The five horizontal levels run from LL5
and H5 up to H1, on the L line and on the H line of the precinct. The vertical level then gives
x[2k] = L[k] - floor((H[k-1] + H[k] + 2) / 4) with H[-1] = H[0], and x[2k-1] = H[k-1] + floor((x[2k-2] + x[2k]) / 2).
The end-of-frame pass gives x[2K-1] = H[K-1] + x[2K-2]. An output sample is x + 512 clamped to 4 to 1019, so that no
sample looks like a timing reference code.

Memories
--------

Every SRAM is the kit's single-port RM_IHPSG13_1P macro behind a wrapper, with its BIST port tied off and A_DLY tied
to 1. In shift mode every macro is disabled (A_MEN low while ``scan_en`` is high).

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_bank_a0`` to ``u_bank_a3``, ``u_bank_b0`` to ``u_bank_b3``
     - 512x64
     - two banks of one precinct each
   * - ``u_line0`` to ``u_line3``
     - 512x64
     - previous even line x[2k-2] and previous high line H[k-1]
   * - ``u_cnt_ram``
     - 512x16
     - counts of the precinct being decoded over those of the precinct above

A word is four 16-bit coefficients, coefficient j in bits 16j+15 to 16j. A luma word n holds Y[4n] to Y[4n+3]. A
chroma word n holds Cb[2n], Cb[2n+1], Cr[2n] and Cr[2n+1], so that both classes have 480 words a line and 15, 15, 30,
60, 120 and 240 words a band, and a word is one code group. The lanes lift a luma word as four neighbouring samples,
and a chroma word as two Cb and two Cr samples.

Bank layout
~~~~~~~~~~~

A bank has four macros of 512 rows. It holds four regions of 120 rows, LY, LC, HY and HC (rows 0, 120, 240 and 360),
one for each line and class, and 32 rows are spare. The lifting engine reads two words and writes two words every
cycle, and the four accesses must fall on four different macros. The map below guarantees that for every level and
for the vertical pass, with an odd write-back delay.

Within a region we number the macros logically, and the physical macro is the logical one XOR the region number
(0 for LY, 1 for LC, 2 for HY, 3 for HC). Word n of a finished line sits at row n / 4 and logical macro n mod 4.

At horizontal level j each index i has a lower and a higher location (i0 and i1 are bits 0 and 1 of i):

.. list-table::
   :header-rows: 1

   * - Level
     - Lower: row, macro
     - Higher: row, macro
   * - 1
     - i / 2, 2 i0
     - i / 2, 2 i0 + 1
   * - 2
     - i, i0
     - i, i0 + 2
   * - 3
     - 2i, 2 i0
     - 2i + 1, 2 i0 + 1
   * - 4
     - 4i + i0, i0
     - 4i + 2 + i0, i0 + 2
   * - 5
     - 8i + 2 i0, 2 i0
     - 8i + 5 + 2 i0, 2 i0 + 1

The low-band word of index i is at the lower location when i1 is 0, and at the higher one otherwise. The high-band
word takes the other location. The lifting results of index i go back to the same two locations, the even output word
2i to the lower one and the odd word 2i+1 to the higher one, and these are exactly the locations of the next level's
low-band words 2i and 2i+1. The unpacker writes LL5 as the low band of level 5 and each band Hj as the high band of
level j.

The macro pairs of an index alternate with its parity between {0,1} and {2,3} at odd levels and between {0,2} and
{1,3} at even levels. So the reads of index i and the writes of index i - d fall on four macros whenever d is odd. The
four words of an aligned group of four indices lie on four macros, which lets the unpacker write four zero groups in
one cycle. The vertical pass reads the luma word n of the L and H regions on macros {n, n XOR 2} and the chroma word n
on the other pair. It takes the column words in pairs in the order Y n, C n, C n+1, Y n+1, so that the pair of macros
read alternates from slot to slot, and it writes back three slots after the read. The reads and writes of every slot
then fall on four macros. ``model/test_model.py`` shows that the plainer
order Y n, C n with an odd write-back distance collides in about half the slots. ``model/test_model.py`` checks the map and the package ``vdec_pkg``
implements it for the RTL.

The line memory uses the same layout: the even line x[2k-2] in regions 0 (Y) and 1 (C), the high line H[k-1] in
regions 2 and 3.

Count memory
~~~~~~~~~~~~

``u_cnt_ram`` holds four counts a word. Packet p starts at word 242v + 121c + (0, 4, 8, 16, 31, 61) for its band,
484 words in all. In the count phase the counts of the precinct above are read a word ahead and the new counts are
written over them. In the data phase the unpacker takes them back a word at a time.

Bank schedule
-------------

A bank moves through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Owner of the macros
   * - FREE
     - reset, a drop of the frame that it holds, or release
     - nobody
   * - FILL(k)
     - the parser asks for precinct k, k mod 2 is this bank and the bank is free
     - unpacker
   * - FULL(k)
     - the last packet of the precinct is written
     - nobody
   * - HSYN(k)
     - the lifting engine is idle and job k is next in precinct order
     - lifting engine
   * - VSYN(k)
     - horizontal synthesis is done
     - lifting engine on even cycles, formatter on odd cycles
   * - DONE(k)
     - the vertical pass is done
     - formatter

The bank is released when the slot of k's last line has ended and its vertical pass is done, in either order. A late
precinct is always finished, because its vertical pass writes the line memory that the next precinct needs. The end
pass of precinct K takes bank K mod 2 once it is free and goes straight to VSYN.

Line n of a frame comes from precinct k = (n + 1) / 2 (rounded down): line 2k from the L regions and line 2k-1 from the
H regions. At the slot event of line n the formatter checks that the bank of precinct k holds k with its horizontal
synthesis done. If it does, the formatter reads Y word n and C word n in display order, never at or past the vertical
pass's progress. Otherwise the line is an underflow: it is sent black, counted in UNDERFLOWS, and sets STATUS bit 0.
Later lines are never delayed, and the latency from the first byte to the first pixel is fixed when the frame is
announced, so a late precinct turns lines black but never moves them.

A late precinct costs only its own lines when the bytes behind it are on time. When the source pauses inside precinct
k, every later byte waits behind the pause, so precinct k+1 starts late as well. Its horizontal synthesis also waits
until the lifting engine has finished the vertical pass of k, about 1,900 cycles. We measured this at the smallest
start latency, 4.13 lines, with the bench run ``pause`` (a 32-line workload frame at the nominal pace, precinct 3 held
back and then sent at once, ``make pause-sweep``):

.. list-table::
   :header-rows: 1

   * - Pause
     - Black lines
   * - up to 1.23 lines
     - none
   * - 1.5 and 2 lines
     - 5
   * - 2.5 lines
     - 5 to 7
   * - 3 lines
     - 5 to 7 and 9
   * - 3.5 lines
     - 5 to 9
   * - 4 lines
     - 5 to 11
   * - 5 lines
     - 5 to 13

Every black line was counted in UNDERFLOWS, and all later lines were on time. At the nominal pace precinct k is due 2k
lines after the frame's first byte, which is L - 1.13 lines before the slot of line 2k-1 at a start latency of L lines.
A precinct sent at once is ready 1.8 to 1.9 lines after its first byte, so a pause of about L - 3 lines is absorbed. At
the smallest latency that is 1.11 lines with every code group of count 1 and 1.21 lines with the workload's content,
before precincts 1 to 4 of a 10-line frame and 1, 2, 3, 8 and 15 of a 32-line frame. At 4.90 lines, the latency of the
bench run ``late``, it is 1.88 and 2.00 lines. At two lines, precinct 3 misses line 5 and is ready for line 6. At three
lines it misses both of its lines, and precincts 4 and 5 each miss their first line, because their bytes follow precinct
3's and their synthesis follows the vertical pass before them. A longer pause darkens two to three more lines for each
further line of pause, because the decoder gains only part of a window on each precinct while it catches up.

The bench reads these figures from the registers:

- PRC_CYCLES, the most core cycles from a bank's first write to the end of its horizontal synthesis (the
  specification's limit is 6,815). It includes every cycle in which the unpacker or the count decoder waits for
  bytes, so it follows the source's pace as well as the decoder's.
- ``decode_cycles``, PRC_CYCLES over one more workload frame that the MAC sends as fast as ``in_hold`` allows. Every
  byte is then waiting when its bank is granted, so the figure is the decoder's own time for a precinct, limited only
  by the ingress port. The precinct window over it, less one, is the frame-rate margin (``frame_rate_margin_pct``).
- SYNTH_CYCLES, the longest horizontal synthesis.

Video output
------------

``vid_data[19:10]`` carries Y and ``vid_data[9:0]`` carries C, Cb first. A line is 2,200 video clocks: 1,920 active
samples, the EAV code (``3FF 000 000 XYZ`` on both halves) at samples 1920 to 1923, blanking (Y ``040``, C ``200``)
and the SAV code at samples 2196 to 2199. XYZ is 1, F, V, H, then the protection bits P3 = V xor H, P2 = F xor H,
P1 = F xor V, P0 = F xor V xor H, then two zeros, with F = 0. V is 1 on vertical blanking lines and H is 1 in EAV.

Horizontal timing runs freely from the release of the video reset. Vertically the raster shows blanking lines until the
core announces a frame, when the first byte of precinct 0's header has arrived. Active video then starts at the first
line boundary that is at least the fifth boundary after the announcement reached the video domain and follows at least
four blanking lines, which gives a latency of 4.13 to 5.13 lines from the first byte to the first pixel (4 lines and 280
samples to 5 lines and 280 samples, plus a few clocks for the crossing). After Hf active lines the raster returns to
blanking. At 30 frames a second the source's frame period sets the number of blanking lines, nominally 45.

The video domain sends a slot event for each active line n at the EAV of the line before it, and the core pushes that
line's 960 FIFO entries, two video clocks each, from then on. The FIFO has 16 entries of 40 bits.

``vid_clk`` is ``vid_refclk`` inverted and delayed by about 2 ns at the slow corner through a chain of delay cells, so
that the data, launched on the rising edge, sits in the middle of the board's window of 5.4 ns setup and 1.0 ns hold
at both corners.

A frame is dropped on a stream error, on ``in_sop`` inside a frame, or on a neighbour's reset. A stream error and
``rst_in_n`` drop only the frame being received, and a frame whose EOC was accepted runs to its end. The units abandon
the dropped frame at once and the banks of the dropped frame are freed. If the raster has already been told of the
frame, it runs to its end with black lines, which are not counted as underflows, and the next frame is announced only
after it. A frame whose first header byte arrives while the raster runs the previous frame is announced after that
frame's last line. If it is dropped before then, the raster shows no run for it. ``rst_vid_n`` drops every frame that
the core holds.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - pad ``core_clk``
     - 8.696 ns
     - func
   * - ``in_clk``
     - pad ``in_clk``, forwarded by the MAC
     - 10.0 ns
     - func
   * - ``vid_refclk``
     - pad ``vid_refclk``
     - 13.468 ns
     - func
   * - ``vid_clk``
     - output pad ``vid_clk``
     - 13.468 ns
     - func
   * - ``test_clk``
     - pad ``core_clk``
     - 33.333 ns
     - shift, capture

The functional clocks are mutually asynchronous. Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
Insertion delay is at most 3.5 ns from each pad, and skew at most 0.6 ns per domain in every mode. Every register sits
behind a unit clock gate.

Both limits hold for the rising edge at every flip-flop, lockup latch and macro, because that edge decides their
timing: flip-flops and macros capture on it, and the negative lockup latches close on it. The clock gates' enable
checks stand against it too. The falling edge is held by the duty-cycle budget below instead.

Hold is repaired in the route stage to a margin of 0.15 ns at the fast corner in every mode, on the global-route
estimate. In run B a margin of 0.1 ns left +0.008 ns after the flow's extraction and +0.017 ns in sign-off, so the
estimate read hold about 0.09 ns better than the extraction. The 0.15 ns covers that spread with 0.06 ns to spare.
The ECO stage repairs hold again on the extracted routed database, to 0.06 ns, so that sign-off reads at least
0.05 ns at the fast corner after the antenna rounds that follow the last extraction. Its repairs estimate the nets
they change with the corner's capacitance scale, as the extraction does. Unscaled, the estimate carried 14% too much
wire capacitance at the fast corner, and run F read +0.050 ns in the repair and +0.035 ns at sign-off.

Each domain has its own reset pin: ``rst_core_n``, ``rst_in_n`` and ``rst_vid_n``. A reset is asserted asynchronously
and released through a ``rst_sync`` in its domain. Each side of a crossing FIFO is reset by both of its domains'
resets, combined and released through its own ``rst_sync``. Every reset must be held low for at least 250 ns, which is
18 cycles of the video clock, the slowest clock that any reset must clear. A reset acts as follows:

- ``rst_core_n``: the whole decoder restarts, ``in_hold`` is high, both crossing FIFOs are emptied and the raster
  returns to vertical blanking at the next EAV. A line whose EAV has already announced it as active keeps V = 0 in its
  SAV and is sent black. Registers return to their reset values.
- ``rst_in_n``: the ingress FIFO is emptied and ``in_hold`` is high. The core drops the frame being received and frees
  its banks; a frame whose EOC was accepted is shown whole. The core discards input until the ingress domain's
  released reset has come back through a synchronizer. The parser then waits for the next frame's ``in_sop``.
- ``rst_vid_n``: the raster restarts with blanking and the video FIFO is emptied. The core drops every frame that it
  holds, frees both banks, and discards input until the video domain's released reset has come back through a
  synchronizer, so that no frame starts while the raster cannot drain it.

No port accepts a transfer while the logic behind it is in reset: ``in_hold`` is high, and SPI accesses are ignored.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk``, ``in_clk``, ``vid_refclk``, ``vid_clk``
   * - shift
     - 1
     - 1
     - ``test_clk`` on every register, through the stagger
   * - capture
     - 1
     - 0
     - ``test_clk`` on every register

In test mode ``clk_mux`` cells put ``test_clk`` on the ingress and video domains, and each domain's reset comes straight
from its pin.

Duty cycle
~~~~~~~~~~

The falling edge reaches the sinks later than the rising one. The input pad (``sg13g2_IOPadIn``) switches its output
low 0.55 ns later than high at the slow corner even with a fast input edge and the smallest load in its Liberty tables,
and the gap grows by about half of any extra falling-edge time at its input. The tree adds at most 0.1 ns. Each
clock is therefore high for longer at its sinks than at its pin, and ``vid_clk``, which rises on the falling edge of
``vid_refclk``, is high for less.

These are the users of the falling edge and what they need:

- Lockup latches open on the falling edge and pass the shifted bit to the next chain segment, which takes it on the
  next rising edge. In shift the worst such path in run I needs about 3.4 ns of low phase (10% of the test period),
  and the hold side needs only a positive high phase. In the functional mode only their data inputs are timed, against
  the rising edge.
- Clock gates (``sg13g2_slgcp_1``) have their enable setup and hold against the rising edge of CLK, so the enable
  window runs from one rising edge to the next and does not depend on the duty cycle. A gate passes CLK's high phase
  as its pulse, so the duty cycle reaches the registers unchanged.
- Minimum pulse widths of the registers, latches, gates and macros are at most 0.4 ns (the SRAM clock's high phase),
  5% of the core period.
- ``vid_data`` is launched on the rising edge of ``vid_refclk`` and taken by the board on the rising edge of
  ``vid_clk``, which follows the falling edge of ``vid_refclk``. A longer high phase of ``vid_refclk`` adds to the
  setup margin at the board and takes the same from the hold margin. In run I, with ``vid_refclk`` high for half its
  period at the pin, ``vid_data`` keeps 1.50 ns of setup slack (fast corner) and 3.16 ns of hold slack (slow corner),
  so ``vid_refclk`` may be high for 38.9 to 73.5% of its period at the pin.

The core's users are met anywhere between 35 and 65% high time at the sinks, and we budget that window for every
clock. The board takes 5 points of it (45 to 55% at the pins, see Integration notes, Board clocks), which also keeps
``vid_data`` inside its margins, and the chip takes 10 points. The chip's share is measured from a clock that is high
for exactly half its period at the pin and driven as the SDC's board driver, and it holds at every sink and at the
``vid_clk`` pad, in every mode and at both corners. It is made up of the input pad, up to 8 points, the tree, up to
1 point, and 1 point to spare. ``scripts/clock_tree_report.tcl`` holds the chip to it.

.. list-table::
   :header-rows: 1

   * - Clock
     - High time at the sinks
     - Chip's share, from 50% at the pin
     - Input pad's share, slow corner
   * - ``core_clk``
     - 35 to 65%
     - 40 to 60%
     - +0.66 ns (+7.6 points)
   * - ``in_clk``
     - 35 to 65%
     - 40 to 60%
     - +0.67 ns (+6.7 points)
   * - ``vid_refclk``
     - 35 to 65%
     - 40 to 60%
     - +0.68 ns (+5.0 points)
   * - ``vid_clk`` at its pad
     - 35 to 65%
     - 40 to 60%
     - -0.68 ns (-5.0 points), through ``vid_refclk``
   * - ``test_clk``
     - 35 to 65%
     - 40 to 60%
     - +0.66 ns (+2.0 points)

The pad's figures are run I's, with the SDC's ``sg13g2_buf_4`` driving the pin. Run I's duty cycles are in the run
record Duty cycle of the clocks.

Clock tree
~~~~~~~~~~

The core clock pad stands at the north end of the spine, the gap between the two middle macro columns. Its output
goes to a buf_16 in the nearest core row and from there down the spine to a stop buffer in each band gap. Each stop
drives one tap in the middle of each logic band. A relay buffer beside the north stop carries the trunk on to the
middle band, because the repair cannot buffer a held net and stops on any net longer than its wire limit of 1,471 um.
The middle taps are therefore one buf_16 later than the north ones, which the balancing below makes up. The trunk
nets are routed on the ordinary layers without a wider rule. With one (0.6 um on Metal2 to Metal5, double spacing),
the ECO stage's incremental detailed route could not read their wires and stopped (DRT-0206).

Below each tap the tree builder grows a tree to the clock gates and ungated registers, and below each gate a tree to
its registers, with at most seven registers on a leaf and a buffer every 250 um. Each clock gate is placed at the
centre of its registers. A gate whose registers lie more than 400 um apart (half perimeter) is copied for each group
of them, and every copy takes the gate's enables, so that no tree below a gate has to cross the die. A leaf whose
sinks lie more than 100 um from its buffer gets a buffer at the centre of each group of sinks.

The builder balances each tree on its own. The tree stage then evens out the latency below each tap and between the
taps with delay cells, at the slow corner on the placement estimate. The test inputs of the two clock muxes hang on
the north stop and are balanced in the capture mode, where the test clock passes them, against the middle of the
core registers.

That balance is set on the placement estimate at the slow corner and moves once the block is routed. On run I's
extractions the ingress registers took the test clock 0.07 ns before the middle of the core registers and the video
registers 0.12 to 0.13 ns after it, where the tree stage had both within 0.02 ns. The ECO stage therefore measures each mux's
offset on its first extraction at both corners. Where the mean of the two offsets exceeds 0.05 ns, a delay cell in
front of the mux's test input is added, removed or resized, and the block is routed and extracted again, in at most
two rounds. A delay cell shifts both corners the same way and cannot close the gap between them (0.17 ns for the
video mux in run I), so the mean is the figure that is held. The tolerance lies above half the mean delay of one
buf_2 near the mux (about 0.075 ns), so that whole cells can meet it. The first cell of the chain, on the
trunk, is left as built.

We chose this tree over two others on the same placement. Release 1.0 ran the trunk from stop to stop on minimum
wires, with one tree below each gate, and missed the insertion limit at the slow corner. A tree grown by the builder
from the pad, with its own balancing across the gates, reached 4.2 ns at the tree stage.

Staggered scan
--------------

Every scan flip-flop sits behind one unit clock gate (``clk_gate``, the kit's ``sg13g2_slgcp_1``), and each gate
belongs to one of three groups, A, B and C. While ``scan_en`` is high, ``scan_stagger`` enables group A on one
test-clock edge, group B on the next and group C on the one after. It is a three-state ring counter on the ungated test
clock and stays out of the chains. A chain therefore shifts once every three test cycles. While ``scan_en`` is low the
gates follow their functional enables, so capture clocks every group on the same edge.

There are eight chains, from ``in_data[7:0]`` to ``vid_data[7:0]``. Chains 0 to 2 are group A, 3 to 5 group B, and 6 and
7 group C, so no edge clocks more than about 40% of the scan flip-flops. Each group's share of the scan flip-flops
follows its share of the chains, so that every chain lies within 2% of the mean chain. A gate holds 4 to 640 registers,
so the scan stage may give a gate the shift enable of another group than its RTL names. A chain that passes from one
clock tree to another does so through a lockup latch (``sg13g2_dllrq_1``). Shift is timed with ``test_clk`` alone, which
treats every gated clock as if it pulsed on every edge. The timer ignores the gate's SCE pin, so the shift constraints
hold GATE at 1 in its place. The test protocol (chain lengths and order) is written by the scan stage of the flow.

Capture simulation
~~~~~~~~~~~~~~~~~~

``scripts/scan_capture.sh`` (``make scan-capture``, part of ``make signoff``) simulates the capture edge on the final
netlist with the layout's test-clock phases, in the bench setup of the shift simulation. Its phases are those of the
shift simulation and, from the capture constraints with ``scan_en`` released, the delay from the earliest launch into
each scan flip-flop's D pin and clock gate's GATE pin that a flip-flop or latch reaches, so that a hold race between
groups shows up as a wrong bit. A pattern loads random bits into every chain in the staggered order, drops
``scan_en`` for one capture edge with ``test_mode`` high, and shifts the chains out while the next pattern goes in.
The phases are on for the last stagger round of each load, the capture edge and the first round of the unload. The
other shifts run with zero delays, because a phased edge takes about a second of simulation and the shift simulation
already times every shift.

The expected bits come from the same bench and patterns with every delay at zero (ideal clocks). Every captured bit
of the 4,128 scan flip-flops is compared, in 16 patterns at the slow and at the fast corner. The inputs are held
fixed: ``in_data`` is 0 at the capture edge, the resets are high, ``spi_cs_n`` is high and every other input is low.
The SRAMs are black boxes, so their read data is 0 in Verilator's two-state simulation, and the three flip-flops of
``scan_stagger`` are reset once and then clocked the same way in every run. They and the 27 spare flip-flops, whose D
is tied and whose Q is open, are the only flip-flops outside the chains.

A group boundary is a pair of groups with a path from a flip-flop of the first into the D pin of a flip-flop of the
second. It is crossed in a pattern when a flip-flop on it captures another bit than the one it was loaded with. A
lockup latch hands the bit of the flip-flop before it to the unload, and it is crossed when that bit changes at a
capture or takes both values over the patterns. The second case is needed for latches behind a FIFO entry or a
counter, whose enable a random state seldom sets. The script fails on any wrong bit, and unless every boundary and
every lockup latch is crossed at each corner. ``make scan-capture-late`` moves the clock pins of group B's scan flip-flops 2 ns later on the fast corner's phases,
beyond the hold margin of the paths into group B, and the simulation must then fail.

The simulation does not cover setup, since it models only the earliest arrivals, nor the SRAM read paths, the paths
from the input pins and to the output pins, or a capture with other input values. The shifts outside the phased
rounds are left to the shift simulation.

Floorplan
---------

The 512x64 macros are strips of 784 by 191 um with every pin on one long edge. They stand on end (R90 or R270) in
four columns that run from the north to the south core edge, and two logic bands lie between the columns. Every pin
edge faces a band along its whole length, so no macro needs a pin channel. From west to east:

.. list-table::
   :header-rows: 1

   * - Column or band
     - Contents, north to south
     - Pins face
   * - west column, a halo from the west core edge
     - ``u_bank_a0``, ``u_bank_a1``, ``u_cnt_ram``, ``u_bank_a2``
     - east
   * - west band (359 um)
     - ``in_fifo``, ``hdr_parser``, ``bpc_decoder``, ``spi_regs`` and most of ``precinct_buf``
     -
   * - middle west column
     - ``u_bank_a3``, ``u_bank_b0``, ``u_bank_b1``
     - west
   * - middle east column, back to back with it
     - ``u_bank_b2``, ``u_bank_b3``, ``u_line0``
     - east
   * - east band (456 um)
     - ``unpack_dequant``, ``lift53``, ``out_fmt``
     -
   * - east column, a halo from the east core edge
     - ``u_line1``, ``u_line2``, ``u_line3``
     - west

The bands share the free width 44 to 56, because with equal bands the east band held 57% of the cell area. The
macros of each column are spread evenly over the core height, which leaves gaps of 110 um in the three-macro columns
and 41 um in the west column. Traffic between the bands crosses the middle columns in their gaps and over the macros
on Metal5 and TopMetal2. The core clock comes down from its pad between the middle columns and feeds one tap in
each of their two inner gaps. A trunk buffer stands in each gap, and the taps of the north gap hang on a stop buffer
of their own, so that the trunk net between the gaps carries one load. Below the taps the tree builder's leaves are
cut where their sinks spread over 150 um, and each group of a cut leaf that lies over 100 um from the leaf buffer gets
a buffer beside it. Macro halos are 20 um, and each pin edge has a soft blockage of 30 um beyond its halo.

The turned macros' Metal4 supply bars run across the column, one every 5.62 um, alternating VDD and VSS. TopMetal1
straps of 4 um over each macro, VDD and VSS alternating 40 um apart, cross them and meet the TopMetal2 stripes. Via
stacks join the straps to one bar in four of each net and to the end bars, so that the Metal5 pads of the stacks leave
most Metal5 tracks free to cross the column. The macro's own grid joins its bars. The Metal1 rails meet the TopMetal1
stripes with stacks two cuts wide, to keep Metal2 to Metal4 open under the stripes. The rest of the grid is a TopMetal1
and TopMetal2 ring fed from the core supply pads, stripes on both over the core and Metal1 rails. Its pitch is set from
the drop budget of 1.6% of 1.2 V (19.2 mV) on each core rail. The ring's two 10 um TopMetal2 segments on the north and
south edges are 5 um apart, the space that the kit asks beside TopMetal2 lines wider than 5 um over a run of more than
50 um; its TopMetal1 segments on the west and east edges, where the kit has no such rule, are 3 um apart. Each TopMetal2
stripe is two 5 um strips 2 um apart, so that no stripe is a wide line.

The video output flip-flops, the scan output muxes and the forwarded clock's inverter and delay cells are placed in
a 100 by 300 um area at the east side of the east band, at the core's mid-height beside the ``vid_clk`` pad.

The pad ring is closed to signal routing. The I/O cells block Metal1 to Metal4 only, and without this global routing
sent nets around the core over them.

Arrangements compared
~~~~~~~~~~~~~~~~~~~~~

We placed four arrangements on the same outline and netlist and routed each globally at placement (five rounds of
rip-up, the placement stage's estimate). Slack is the core clock's at the slow corner with ideal clocks, derates and
uncertainty. The wire length is the half perimeter of the 4,258 nets on macro signal pins.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Overflow
     - Core clock slack (ns)
     - Macro nets, 95th percentile / longest (um)
   * - rows, three facing pairs sharing 107 um channels, straps at 20 um
     - 5,963
     - +0.26
     - 974 / 1,708
   * - rows, three facing pairs, straps at 40 um
     - 4,595
     - +0.22
     - 963 / 1,746
   * - rows, a 70 um channel on each macro's pin side, straps at 20 um
     - 10,593
     - +0.26
     - 1,046 / 1,857
   * - columns, equal bands
     - 2,814
     - +0.18
     - 812 / 1,249
   * - columns, bands 44 to 56 (chosen)
     - 2,245
     - +0.58
     - 733 / 1,015

In the row arrangements about 280 nets of two macros must leave a channel of 107 um between 784 um walls. Metal2 and
Metal4 give that channel about 270 usable tracks, so the channels overflowed and global routing detoured over the
pad ring. The columns need no channels. Their overflow lies in the east band beside the line buffers, and widening
that band took it from 2,814 to 2,245. The records and pictures are in the runs folder (floorplan study).

Outline
~~~~~~~

The outline is set by the utilization of 53%, the measured cell area and a die 1.5 times as tall as it is wide. The
pad ring takes 350 um on each side (70 um of bond pad, 70 um to the seal ring, 180 um of I/O cell and a 30 um core
supply ring), and the 13 macros take 1,846,538 um2.

The first full pass placed, with scan, the clock trees and the tree stage's repairs, 569,613 um2 of standard cells
without fill. At 53% the core is therefore (569,613 + 1,846,538) / 0.53 = 4,558,775 um2. A 3:2 die with the 350 um
ring solves (W - 700)(1.5 W - 700) = 4,558,775, so W = 2,330.7 um. The floorplan rounds both core sides down to whole
sites and rows, which keeps the die inside the specification's 8.15 mm2:

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Height / width
   * - present
     - 2,331 x 3,494
     - 8,144,514
     - 1,630.08 x 2,793.42
     - 1.499
   * - run B of the second pass
     - 2,750 x 2,882
     - 7,925,500
     - 2,049 x 2,181
     - 1.048

The floorplan check holds the die's height to between 1.43 and 1.58 times its width and its area to 8.15 mm2. On run
B's placed database it fails on the outline (1.048) and on every column rule.

Utilization is cells and macros over the core area, with fill and decap cells left out. The final database must lie
at 53% within one point, from 52.0% to 54.0%, and ``scripts/utilization.tcl`` fails outside that band. The placed
database lacks the clock trees, the later repairs and the hold buffers, which added 3.6 points in run I (50.3% placed,
53.9% final). The floorplan check therefore holds it to 48.0% to 54.0%: never above the final band, and at most four
points below its floor.

Area by class, from ``scripts/area_classes.tcl`` on the final databases of releases 1.1 (run I) and 1.2 (run K):

.. list-table::
   :header-rows: 1

   * - Class
     - Run I cells
     - Run I area (um2)
     - Run K cells
     - Run K area (um2)
   * - logic
     - 20,962
     - 178,424
     - 20,965
     - 178,528
   * - scan
     - 4,191
     - 264,296
     - 4,191
     - 264,304
   * - tie cells
     - 3,577
     - 25,960
     - 1,461
     - 10,603
   * - clock trees
     - 1,641
     - 55,807
     - 1,628
     - 56,056
   * - clock-tree delay cells
     - 310
     - 3,331
     - 387
     - 4,233
   * - repair buffers
     - 6,863
     - 70,274
     - 6,920
     - 73,666
   * - antenna cells
     - 770
     - 4,191
     - 393
     - 2,139
   * - hold buffers
     - 438
     - 7,160
     - 545
     - 8,898
   * - spares
     - 0
     - 0
     - 378
     - 4,507
   * - all cells
     - 38,752
     - 609,444
     - 36,868
     - 602,934
   * - utilization
     -
     - 53.94%
     -
     - 53.79%

Run I's placement put one tie cell beside every tied SRAM pin: 2,546 of its 3,577 tie cells held the macros' BIST,
mask and delay pins. Neighbouring pins of one macro that hold the same value now share a tie cell, up to the Liberty
fanout limit of 8 and within 40 um along the macro's edge. On run I's floorplan that removes 2,116 tie cells (15,400
um2, 0.34 points), which makes room for the spare cells inside the band.

Spare cells
-----------

The place stage adds islands of spare cells after global placement, so that a later functional ECO can change metal
only. The islands stand on a rule computed from the rows. The rows are cut into columns at every row end, and each
column into runs of rows without a gap. This gives the west band (318 um wide), the east band (416 um), the spine part
and the east-edge part of each band gap, and three strips in the west column's gaps. Each run is cut into the fewest
equal tiles no wider than 440 um and no taller than 280 um, and an island stands at the centre of each tile. That
makes 27 islands: ten on the centre line of each band, 279 um apart, two in each band gap (one on the spine, one at
the east edge) and one in each strip. No island stands over an SRAM or its halo, and none follows a unit. The place
stage's log lists every island with its centre and its run of rows, and the generated Spare cells list gives each
island's place on the final database.

Reach is the largest Manhattan distance from any logic cell (a standard cell other than a spare, fill, decap or antenna
diode) to the nearest spare of a given type. The tiles put every point of the rows within 348 um of an island's centre,
at the corners of the east band's tiles (half the band's 416 um plus half a 279 um tile). An island's cells lie up to
about 30 um from its centre once legalized, so the reach of every type is at most 380 um. On the final database of the
spare-cell trial (commit ba9385e) it was 350 to 372 um, on release 1.2's (run K) 347.7 to 361.5 um, and on release
1.2.1's (run M) 344.9 to 358.8 um.

An ECO that puts a spare into a path adds at most two nets of that length. At the slow corner, with the flow's wire
estimate (2.07 ohm and 0.173 fF per um, with the capacitance scaled by 1.12 as in the ECO stage), 380 um of wire is
788 ohm and 74 fF, whose own delay is about 0.03 ns. A spare of drive 1 into that wire and one pin takes 0.63 ns
(``mux2_1``), 0.84 ns (``nand2_1``) or 0.93 ns (``a21oi_1``, with 1.0 ns of slew against the 2.5 ns limit), and the
gate that it taps carries the other wire, which costs a ``buf_1`` 0.33 ns. One spare therefore adds about 1.3 ns. A
new path from a register through one spare to a register takes about 0.57 ns (the spare flip-flop's clock to output
into the same wire) + 0.33 + 0.93 + 0.03 and the setup time, about 2 ns of the 8.696 ns cycle. A spare inserted into
an existing path fits where that path has 1.3 ns of slack. These delays are from OpenSTA on the slow Liberty with a
lumped load, not from a layout.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - Area (um2)
     - Inputs held
   * - inverter, buffer
     - ``inv_1``, ``buf_1``
     - 5.4, 7.3
     - low
   * - NAND, AND
     - ``nand2_1``, ``and2_1``
     - 7.3, 9.1
     - high
   * - NOR, OR, XOR
     - ``nor2_1``, ``or2_1``, ``xor2_1``
     - 7.3, 9.1, 14.5
     - low
   * - multiplexer
     - ``mux2_1``
     - 18.1
     - low
   * - AND-OR-invert
     - ``a21oi_1``
     - 9.1
     - A1 and A2 high, B1 low
   * - OR-AND-invert
     - ``o21ai_1``
     - 9.1
     - A1 and A2 low, B1 high
   * - flip-flop
     - ``dfrbpq_1``
     - 49.0
     - D low, RESET_B high
   * - tie cells
     - ``tiehi``, two ``tielo``
     - 21.8
     -

Each island holds one of each. The gates are those that the synthesised netlist uses most (``o21ai``, ``nand2``,
``a21oi``, ``nor2`` and inverters), with a buffer for delay, ``and2`` and ``or2`` for either polarity, ``xor2`` for a
parity or compare and ``mux2`` for a select, so that most changes of one or two gates take their cells from one
island. Drive 1 keeps the islands small. A spare cannot be resized in a metal-only ECO, which is why the reach is kept
short.

Every input is held by a tie cell of its island, never by a rail, at its non-controlling level, so that an ECO that
uses fewer inputs than a gate has leaves the rest tied. The Liberty fanout limit of 8 gives each island one ``tiehi``
(8 inputs) and two ``tielo`` (15 inputs). Outputs are left open. Cells are named ``spare_NN_TYPE``
(``spare_07_nand2``, ``spare_07_flop``), ties ``spare_NN_tiehi0``, ``spare_NN_tielo0`` and ``spare_NN_tielo1``, and
their nets add ``_net``.

The flip-flop is a reset register of the core domain on the ungated core clock. The place stage connects its clock pin
to the core clock pad's net, so the tree stage hangs it on the nearest tap, as it does the stagger ring, and the tree
builder gives it a leaf. The balancing then puts delay cells in front of it to bring it to the latency of the gated
registers. In the spare-cell trial the tree held 57 more cells than run I's (1,054 um2), from 36 more delay cells and
25 more buffers where the taps' register leaves were cut. An ECO that uses the flip-flop connects D, and RESET_B to
the core domain's released reset where the register needs one.

The spare flip-flops are not in the scan chains. The scan stage leaves them out like the stagger ring, and in the
spare-cell trial its chain report was the same as run I's (4,121 scan flip-flops, every chain within 1% of the mean,
no group above 40%). A register built on a spare is therefore neither loaded nor read by shift. The stuck-at faults of
its own pins and of the few gates between it and the scan flip-flops around it are tested only through functional
paths. For one flip-flop and four gates that is about 30 faults, about 0.01% of the 227,000 or so faults on the
113,542 connected pins of the tree stage's database.

The spare gates and ties are set dont_touch in the database once their supplies are joined, because global_connect
passes over held cells. Repair, resizing, hold fixing and the ECO stage therefore leave them. The flip-flops cannot be
held, since the tree builder stops on a held register (ODB-0370). They have no timing path (D is tied and Q is open),
so no repair has a reason to change them. The tree stage and the ECO stage both stop unless every spare is present
with its planned cell and tie, and the tree stage lists each flip-flop with its leaf and its depth below the core
clock pad. In the spare-cell trial all 378 spares reached the final database with their cells, ties and hold, and five
gates had moved by up to 4.3 um in the route stage's legalization.

The spares take 378 cells and 4,507 um2, 0.74% of run I's 609,444 um2 of standard cells and 0.1% of the core, so
utilization rises by 0.1 point. The tree's extra cells come on top.

The Spare cells list is generated from a finished run by ``scripts/spare_cells.tcl`` (``make spare-cells``) and gives
each island's place, cells and flip-flop clock. ``scripts/spare_reach.tcl`` runs in ``make signoff`` and ``make
check-spares``. It fails when an island of the rule is missing, incomplete or more than 50 um from its centre, or when
a type's reach exceeds 380 um, and ``make check-spares-bad`` shows it failing on a database without island
``spare_20``. The picture of the islands in the runs folder (spares) is from run M's final database.

A metal-only ECO must leave the base layers as they are. The finish stage's fill of the layers below Metal1 (Activ
and GatPoly) must therefore depend only on those layers and the cells' outlines, never on the metal layers or the
routing. The finish stage draws the Activ and GatPoly fill from the inside of the seal ring and the outlines of the placed
cells alone, with 2.0 um and 1.5 um of clearance. The run record "Base-layer fill under a metal-only change" shows it on
run I's database: a 20 um Metal3 segment added to one net changed the Metal3 wires and fill and none of the 18 layers
below Metal1. A spare-cell ECO must therefore keep every cell in its place, filler cells included, and must not use
the rounds of the ECO stage, which remove and place the fillers again and add diodes.

Pads
----

There are 46 signal pads. With six pads on each core rail (two each on north and south, one each on east and west) and
five on each I/O rail the chip has 68 pads.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
   * - west (17)
     - ingress: ``in_clk``, ``in_data[7:0]``, ``in_valid``, ``in_sop``, ``in_eop``, ``in_hold``, with one VDD, one
       VSS, one IOVDD and one IOVSS, centred on band M
   * - east (27)
     - video: ``vid_clk`` in the middle of ``vid_data[19:0]``, with one VDD, one VSS, two IOVDD and two IOVSS
   * - north (13)
     - ``core_clk`` at the centre, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_core_n``,
       ``irq``, two VDD, two VSS, one IOVDD, one IOVSS
   * - south (11)
     - ``vid_refclk`` towards the east, ``rst_in_n``, ``rst_vid_n``, ``test_mode``, ``scan_en``, two VDD, two VSS,
       one IOVDD, one IOVSS

The pad order of the hand-off, west and east edges from south to north, north and south edges from west to east:

- west: ``in_hold``, ``in_eop``, IOVSS, ``in_data[0]`` to ``in_data[3]``, VSS, ``in_clk``, VDD, ``in_data[4]`` to
  ``in_data[7]``, IOVDD, ``in_sop``, ``in_valid``;
- east: ``vid_data[0]`` to ``vid_data[4]``, IOVDD, IOVSS, ``vid_data[5]`` to ``vid_data[9]``, VSS, ``vid_clk``, VDD,
  ``vid_data[10]`` to ``vid_data[14]``, IOVSS, IOVDD, ``vid_data[15]`` to ``vid_data[19]``;
- north: ``spi_sclk``, ``spi_cs_n``, VDD, VSS, ``spi_mosi``, IOVSS, ``core_clk``, IOVDD, ``spi_miso``, VSS, VDD,
  ``irq``, ``rst_core_n``;
- south: ``test_mode``, ``scan_en``, VDD, VSS, ``rst_in_n``, IOVSS, IOVDD, VSS, VDD, ``rst_vid_n``, ``vid_refclk``.

The tester drives inputs 13.333 ns (40% of the test period) after the test-clock edge and strobes outputs 13.333 ns
before the next edge. Every output is loaded with 8 pF.

Timing budgets
--------------

- SRAM read: 8.696 - 0.261 (uncertainty) - 6.82 (clock to output with the 5% derate) - 0.19 (setup) leaves about
  1.4 ns for the clock difference and the wire, so every ``A_DOUT`` bit goes straight into a flip-flop beside its
  macro, on the macro's clock leaf.
- Count loop: priority encoder, adder and funnel shifter in one cycle, about 8.4 ns after uncertainty.
- Ingress: data changes 1.0 to 4.5 ns after ``in_clk`` at the pins and is captured on the next rising edge.
- Video: with ``vid_clk`` delayed by about 2 ns the data at the pins lies within the window of -5.68 to +0.93 ns
  around the clock's edge at both corners. The output pads drive 8 pF, beyond their Liberty limit, so their outside
  pins are held to their tables' range.
- Crossings: Gray pointers, toggles with held data, synchronized static configuration and the asynchronous inputs are
  bounded by ``set_max_delay`` of at most 8.696 ns with ``set_false_path -hold``.
- Scan enable: the capture constraints time ``scan_en`` as data from its pin, 13.333 ns after the test clock's edge.
  Each change must reach every scan flip-flop, clock gate, SRAM enable and the stagger within the 20 ns left before
  the next edge, less 1.0 ns of uncertainty. Func and shift hold it constant. The scan output muxes follow
  ``test_mode`` alone, since the input and output pads take about 5 ns of the 5.7 ns that the tester's budgets leave
  between a change of ``scan_en`` and the strobe.

Verification
------------

The self-checking testbench (``tb/``) drives the chip at its ports and compares every active line with the reference
model. Sign-off runs it as its bench and from it judges coverage and mutants. A mutant that changes nothing at the
ports cannot be caught there, so each of the survivors gets its own check in ``make formal`` (part of ``make test``),
and ``tb/formal/mutants.sh`` plants each mutant in a copy of the RTL to show that its check fails:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Mutant that it catches
   * - bench run ``spi``, ingress reset release
     - with ``in_clk`` stopped, one edge after ``rst_in_n`` rises keeps the ingress reset and two end it, seen as a
       new stream break on the next reset
     - first stage of ``u_rst_in`` stuck at 1 (in sign-off's mutant run)
   * - proof ``pbuf``
     - a bank's cycle counter holds its value over every edge outside its timed run, and while ``scan_en`` is high a
       macro's read register holds over every edge that is not its group's
     - bank A's counter gate enable stuck on; the scan term of bank B's fourth macro gate stuck
   * - proof ``front``
     - ``dat_pending`` is never set, because the parser sends ``dat_start`` only after ``cnt_done``, when the count
       decoder waits in WAIT with no count RAM access left
     - the ``dat_pending`` condition inverted (a bounded run finds it at step 91)
   * - proof ``front``
     - once every count word of a packet has been read and taken, the count decoder leaves DATA for IDLE on the next
       edge, so its control clock gate closes. A decoder left in DATA differs at no port.
     - the DATA to IDLE condition stuck at 0 (a bounded run finds it at step 107)
   * - proof ``counter``
     - an event counter adds the events of each cycle (up to two stream errors) and stops at 0xFFFF, and a clear
       keeps the events of its own cycle. The bench would need 256 frames to reach bit 8 of FRAMES.
     - bit 8 of the adder stuck at 0
   * - ``tb/reset_regs.sh``
     - every flip-flop of the RTL has an asynchronous reset (384 cells), as the reset rules above require
     - ``lift53``'s ``pipe_last_q`` without reset

The proofs (``tb/formal/intent.sby``, sby with ``abc pdr``) take the SRAM read data as free and model the kit's clock
gate as a latch. A clock toggles every step, and the inputs change only as it falls. The RTL's own assertions are
left out of the proofs, because their inputs are free there. Note that sign-off's mutant check runs the bench alone,
so it still counts the six mutants of the proofs and the reset check as survivors. The count decoder's
``dat_pending`` lines are also the uncovered lines of ``bpc_decoder``, which the proof shows cannot be reached.

Power
-----

Sign-off computes power at the typical corner (typ_1p20V_25C) from the activity of a gate-level run of the bench,
and the static IR drop from that power. Both rows are from release 1.2.1 (run M, commit 1946159).

.. list-table::
   :header-rows: 1

   * - Mode
     - Bench run
     - Window
     - Power
     - Worst IR drop
   * - func
     - ``test=workload``
     - 3,296.4 us, the whole run
     - 93.6 mW
     - 4.45 mV (0.37%, VDD)
   * - shift
     - ``test=shift +shift_edges=3600 +shift_window=1800 +shift_only``, last 1,800 edges of the last burst
     - 60.0 us, 1,800 test-clock edges
     - 19.3 mW
     - 1.10 mV (0.09%, VDD)

Release 1.2 (run K) gave 93.9 mW and 5.18 mV in func mode and 19.5 mW and 1.47 mV in shift mode, and release 1.1
(run I) 93.4 mW, 4.83 mV, 19.3 mW and 1.20 mV. Release 1.0 (run E) gave 93.1 mW and 5.21 mV in func mode. Its shift
window counted the whole last burst of 1,800 edges and gave 17.9 mW and 1.71 mV, and the same layout gave 19.1 mW and
1.73 mV with the window above. The drop maps of both modes and the drop beside each SRAM are in the run record IR drop
per mode.

Shift activity
~~~~~~~~~~~~~~

The shift figure is only as good as the power run's activity, which must move data through the chains the way the tester
does. The power run shifts four bursts of 3,600 test-clock edges, each followed by a capture edge, and counts the last
1,800 edges of the last burst. The capture edge before that burst loads functional data into every chain, and the
flip-flop at position p of a chain shifts that data out for its first p shifts before random data from the scan input
reaches it. The 1,800 edges before the window give every chain 600 shifts, more than the 519 flip-flops of the longest,
so the window sees only random data moving through the chains. The shift simulation's window also opens once its chains
are full of random data. With ``+shift_window`` the bench checks this on the netlist: each scan output must repeat its
scan input, at a delay of the chain's length, from the window's first shift on. The check finds the chain report's 512
to 519 flip-flops in run M. It fails for run E's window and for a window of 2,048 of the 3,600 edges, which leaves chain
3 (518 flip-flops) 517 shifts before it.

``scripts/shift_activity.py`` (``make shift-activity``) compares the activity of sign-off's shift power run with the
shift simulation of the final netlist (integration notes, Exit checks; ``scripts/scan_shift.sh``, whose activity
covers the last 768 test-clock edges of a shift of random data with the slow corner's clock phases). For every one
of the 4,128 scan flip-flops it counts the transitions of Q and the pulses on CLK per test-clock edge. Run E's power
run and shift simulation are from its ``make signoff``, and
the new window's power run is the one in the Power table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E, whole last burst
     - Last 1,800 of 3,600 edges
     - Shift simulation
   * - Q toggles per scan flip-flop and test-clock edge
     - 0.1510
     - 0.1698
     - 0.1688
   * - Ratio to the simulation
     - 0.895
     - 1.006
     -
   * - Share of test-clock edges that clock a scan flip-flop of group A, B, C
     - 0.3335, 0.3334, 0.3333
     - 0.3333, 0.3333, 0.3333
     - 0.3333, 0.3333, 0.3333
   * - Q toggles in the first, second, third and last quarter of each chain
     - 0.1622, 0.1543, 0.1481, 0.1395
     - 0.1689, 0.1709, 0.1701, 0.1694
     - 0.1707, 0.1677, 0.1674, 0.1693

Random data toggles a flip-flop on half of its shifts, and each flip-flop shifts on one edge in three, so about
0.167 toggles an edge are expected. Every run clocks each group on one edge in three. Run E's window opened at the
first edge of the burst, so a flip-flop at a fraction f along its chain shifted captured data for about f times the
1,554 edges of a full shift out of the window's 1,800. Captured data changes from one flip-flop to the next less
often than random data, so run E's rate fell along the chain and its power was 1.2 mW low. Most of the difference is
in the pads (7.30 against 8.09 mW), whose scan outputs now carry random data for the whole window, and in the
flip-flops and logic (3.72 and 2.81 against 3.96 and 3.03 mW).
