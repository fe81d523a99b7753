Design review
=============

The plan was reviewed twice before the RTL was written, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans and the design's own
hazards. Each finding below names its failing case, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named by their plusargs (``+test=NAME``) in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A packet's whole count sub-packet comes before its data. With the unpacker one cycle behind the count decoder,
       the 120 count bytes of a luma H1 packet fill the 32-byte FIFO and decoding deadlocks. The data pointer also
       moved 4 bits for a group of count 0.
     - high
     - Two-phase decode per packet: counts into ``u_cnt_ram``, then data reading them back. A group of count 0
       takes no data bits. ``in_hold`` follows the FIFO level.
     - ``directed``: raw H1 packets (over 100 count bytes), groups of count 0 between nonzero groups.
   * - 2
     - The vertical pass on precinct k gives lines 2k-1 and 2k, so precinct 0 gave only line 0 and line 1079 had
       nowhere to go.
     - high
     - Banks drain line pairs (2k-1, 2k), precinct 0 gives line 0, and an end-of-frame pass writes the last line
       into the bank of precinct K.
     - ``short``: frames of 2 and 4 lines, every line against the model; ``workload``: first and last lines of
       a 32-line frame.
   * - 3
     - Interleaving word w onto macro w mod 4 puts both reads and both writes of a cycle on one macro.
     - medium
     - The bank map of the specification (Bank layout) keeps the two reads and two writes of every cycle on four
       macros, at every level and in the vertical pass.
     - Assertions in ``lift53`` and ``precinct_buf`` in every bench run; ``model/test_model.py`` checks the map;
       ``FIGURE synth_cycles``.
   * - 4
     - Four lanes use all four single-port macros of a bank, so more lanes add cells and no speed, and two lanes miss
       the window once decode takes two phases.
     - medium
     - ``LANES`` is 4. The first synthesis corrects the planned cell count instead.
     - runs/: cell count of the first synthesis; ``FIGURE precinct_cycles``.
   * - 5
     - A stream spread evenly over all 1,125 lines delivers one precinct every 2.083 lines, so the data falls behind
       from precinct 29 on.
     - high
     - Ingress rules: the source delivers a frame within its active lines, and the MAC holds at least 2,048 bytes
       while ``in_hold`` is high.
     - ``workload``: MAC model paced by the rules; ``spread``: the evenly spread stream, underflows counted.
   * - 6
     - ``rst_vid_n`` alone hung the chip, and ``rst_in_n`` alone left the parser decoding from the wrong bytes.
     - high
     - Each side of a crossing FIFO takes both resets. The core treats a neighbour's reset as a stream break.
       ``rst_in_n`` drops the frame being received and frees its banks, ``rst_vid_n`` drops every frame and frees
       both banks, and the parser resynchronizes at the next ``in_sop``.
     - ``resets``: each reset alone in mid-traffic, then the next frame against the model; ``reset_min``.
   * - 7
     - An underflowed line was never read, so its bank was never freed, or all later lines slipped by two.
     - high
     - A bank is freed when the slot of its last line has ended and its vertical pass is done. Late lines are
       skipped, never slipped.
     - ``late``: the stream paused for three lines inside precinct 3. Lines 5 and 7 are black and counted, line 6
       and all later lines are on time and unshifted. Line 7 belongs to precinct 4, whose bytes come behind the
       pause, so the plan's "two lines and no more" holds only when the next precinct's bytes are not delayed too.
       The specification states what the design does for each length of pause (Bank schedule), and the README
       lists it among the known limits.
   * - 8
     - Clocking the macros 0.8 ns early breaks the 0.6 ns skew limit and is not needed.
     - medium
     - No early macro clock. A macro and its read-data flip-flops share one clock leaf.
     - Placed and routed slack of the SRAM read paths; the project's skew script per domain and mode. First full
       pass, routed and extracted at the slow corner: bank reads +0.11 ns, line reads +0.79 ns, count reads +1.24 ns;
       skew 0.817 ns in the core domain, above the limit (``runs/03-first-full-pass.rst``).
   * - 9
     - With ``vid_clk`` the plain inverse of the video clock, 8 pF and the derates use nearly all of the 0.93 ns
       setup window, and the pads' Liberty limit is below 8 pF.
     - high
     - ``vid_clk`` is delayed by about 2 ns (``clk_fwd``). The pads' outside pins are listed under
       ``[[timing.macro_pin]]``.
     - Sign-off ``vid_data`` output budget at the slow and fast corners. First full pass: met in the functional
       mode at the slow, typical and fast corners (+0.69 ns setup and +2.98 ns hold at the slow corner).
   * - 10
     - A goal on synthesis time alone passed a 5,000-cycle synthesis that underflowed.
     - medium
     - The goal is on ``bench_precinct_cycles`` (first bank write to the end of horizontal synthesis) at 6,815,
       with ``bench_underflows`` at 0.
     - ``workload``: ``FIGURE precinct_cycles`` and ``FIGURE underflows``.
   * - 11
     - ``cells = 60000`` lets synthesis hold up to 90,000 cells against about 30,000 planned.
     - medium
     - None in the limits. The planned count is held by recording the count of every synthesis.
     - runs/: cell count at every synthesis.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - A start of active video a fixed time after the first byte fits the MAC's 1,024 bytes only within about half a
       line of phase. The raster runs in whole lines, asynchronous to the source.
     - high
     - Active video starts at the first line boundary at least four lines after the first byte (latency 4 to 5
       lines), and the MAC must hold at least 2,048 bytes.
     - ``workload``: latency measured on every frame; the MAC model counts its largest fill.
   * - 13
     - A video reset held across a picture header let the parser fill both banks with no line slots to free them.
     - high
     - The video reset is a level: input is discarded until the video domain's released reset has come back to the
       core through a synchronizer.
     - ``resets``: ``rst_vid_n`` held over a picture header, then the next frame against the model.
   * - 14
     - Decode time ignored the ingress rate, so smooth pictures with many empty groups missed the window.
     - high
     - A count word whose four counts are zero is written as four zero words in one cycle, one per macro.
     - ``directed``: the smooth 2,400-byte precinct of the model's ``smooth`` case, no underflow.
   * - 15
     - Interleaving by address modulo 4 collides from the second horizontal level on.
     - high
     - Pairs of macros alternate between {0,1}/{2,3} and {0,2}/{1,3} from level to level, and the low word of an
       index sits in the lower or higher macro of its pair by bit 1 of the index.
     - ``model/test_model.py`` map check; assertions in ``lift53``.
   * - 16
     - A bank was released while a late precinct still used it.
     - high
     - A late precinct is always finished. Its bank is freed only after its last slot and its vertical pass, and
       slots are matched to banks by precinct number.
     - ``late``.
   * - 17
     - A vertical pass overlapping the drain could send chroma without its vertical step.
     - medium
     - The vertical pass runs in display order (Y word n, then C word n), and the formatter reads only column words
       that the pass has finished.
     - Assertion in ``precinct_buf``; ``workload`` against the model.
