  // BT.1120 MONITOR
  // A digital line is EAV, horizontal blanking, SAV, then 1920 samples, and its EAV and SAV carry the same V.
  // Samples are numbered from the first active sample, so the EAV ends at 1923 and the SAV at 2199.
  localparam int EXPECT_GOOD    = 0;  // lines must match the model
  localparam int EXPECT_DROPPED = 1;  // frame the chip abandons, run to its height with lines not compared
  localparam int EXPECT_CUT     = 2;  // frame cut short by a core or video reset
  localparam int EXPECT_ANY     = 3;  // frame seen while the monitor is lenient
  localparam int EXPECT_NONE    = 4;  // frame that never reaches the raster
  localparam logic [9:0] BLANK_Y = 10'h040;
  localparam logic [9:0] BLANK_C = 10'h200;

  typedef struct {
    int kind;
    int frame;
    int job;
    bit check_latency;
    bit allow_black;
  } expect_t;

  expect_t     expect_queue [$];
  expect_t     raster_expect;
  bit          monitor_lenient;
  bit          video_locked;
  bit          video_checking;
  real         video_settle_ns;    // checks resume at the first EAV after this time
  int          video_position;     // sample number of the word being looked at
  logic [19:0] video_history [3];  // the three previous words, newest first
  bit          eav_seen;
  bit          eav_vertical;
  bit          line_valid;         // the running line had its EAV and SAV while locked
  bit          line_vertical;
  logic [31:0] line_running_crc;
  real         vid_edge_ns;
  bit          raster_in_frame;
  int          raster_line;
  int          raster_blank_lines;
  int          raster_frames_closed;
  real         raster_first_sample_ns;
  real         latency_max_ns;
  int          black_lines_total;  // black lines in place of expected data, over the run
  int          frame_black [$];    // black lines of the running frame
  int          last_black [$];     // black lines of the last good frame closed
  int          last_frame_lines;

  task automatic video_init();
    expect_queue.delete();
    raster_expect.kind = EXPECT_ANY;
    raster_expect.frame = 0;
    raster_expect.job = 0;
    raster_expect.check_latency = 1'b0;
    raster_expect.allow_black = 1'b0;
    monitor_lenient = 1'b0;
    video_locked = 1'b0;
    video_checking = 1'b0;
    video_settle_ns = 0.0;
    video_position = 0;
    for (int index = 0; index < 3; index++)
      video_history[index] = 20'h0;
    eav_seen = 1'b0;
    eav_vertical = 1'b1;
    line_valid = 1'b0;
    line_vertical = 1'b1;
    line_running_crc = 32'hffffffff;
    vid_edge_ns = -1.0;
    raster_in_frame = 1'b0;
    raster_line = 0;
    raster_blank_lines = 0;
    raster_frames_closed = 0;
    raster_first_sample_ns = 0.0;
    latency_max_ns = 0.0;
    black_lines_total = 0;
    frame_black.delete();
    last_black.delete();
    last_frame_lines = 0;
  endtask

  // EXPECTATIONS
  task automatic expect_frame(input int kind, input int frame, input int job, input bit check_latency,
                              input bit allow_black);
    expect_t entry;

    entry.kind = kind;
    entry.frame = frame;
    entry.job = job;
    entry.check_latency = check_latency;
    entry.allow_black = allow_black;
    expect_queue.push_back(entry);
  endtask

  // The frame on the raster is being abandoned by a reset.
  task automatic video_drop_current(input int kind);
    if (!raster_in_frame)
      bench_fail("no raster frame running where one was expected");
    if (raster_expect.kind == EXPECT_GOOD)
      raster_expect.kind = kind;
  endtask

  // Structure checks pause until the first EAV after the given time.
  task automatic video_disturb(input real until_ns);
    video_checking = 1'b0;
    if (until_ns > video_settle_ns)
      video_settle_ns = until_ns;
  endtask

  // FRAMES
  task automatic raster_open();
    real first_byte;
    real latency;

    raster_in_frame = 1'b1;
    raster_line = 0;
    frame_black.delete();
    raster_first_sample_ns = $realtime + VID_PERIOD;
    if (monitor_lenient) begin
      raster_expect.kind = EXPECT_ANY;
    end else begin
      if (expect_queue.size() == 0)
        bench_fail("a raster frame started that no frame sent asked for");
      raster_expect = expect_queue.pop_front();
      if (video_checking && raster_blank_lines < 4)
        bench_fail($sformatf("only %0d vertical blanking lines before a frame", raster_blank_lines));
      if (raster_expect.kind == EXPECT_GOOD && raster_expect.check_latency) begin
        first_byte = mac_first_byte_ns[raster_expect.job];
        if (first_byte < 0.0)
          bench_fail("a raster frame started before its first byte was sent");
        latency = raster_first_sample_ns - first_byte;
        if (latency > latency_max_ns)
          latency_max_ns = latency;
        if (latency > 6.0 * LINE_NS)
          bench_fail($sformatf("first active sample %0.2f lines after the frame's first byte, more than 6",
                               latency / LINE_NS));
      end
    end
    raster_blank_lines = 0;
    if (verbose)
      $display("%0.1f ns: raster frame opens, expected kind %0d frame %0d job %0d", $realtime, raster_expect.kind,
               raster_expect.frame, raster_expect.job);
  endtask

  task automatic raster_close(input bit broken);
    if (verbose)
      $display("%0.1f ns: raster frame closes after %0d lines, cut %b", $realtime, raster_line, broken);
    raster_in_frame = 1'b0;
    raster_frames_closed++;
    last_frame_lines = raster_line;
    if (!monitor_lenient && raster_expect.kind == EXPECT_GOOD) begin
      if (broken)
        bench_fail($sformatf("raster frame %0d was cut off after %0d lines", raster_expect.frame, raster_line));
      if (raster_line != frame_height[raster_expect.frame])
        bench_fail($sformatf("raster frame %0d had %0d active lines, expected %0d", raster_expect.frame,
                             raster_line, frame_height[raster_expect.frame]));
      last_black = frame_black;
    end
    if (!monitor_lenient && raster_expect.kind == EXPECT_DROPPED && raster_line != frame_height[raster_expect.frame])
      bench_fail($sformatf("dropped frame %0d ran for %0d black lines, not its height of %0d", raster_expect.frame,
                           raster_line, frame_height[raster_expect.frame]));
    if (!monitor_lenient && raster_expect.kind == EXPECT_CUT && raster_line > frame_height[raster_expect.frame])
      bench_fail($sformatf("frame %0d cut by a reset ran for %0d lines, more than its height", raster_expect.frame,
                           raster_line));
  endtask

  task automatic line_done();
    logic [31:0] crc;
    logic [31:0] expected;
    int          frame;

    crc = ~line_running_crc;
    frame = raster_expect.frame;
    if (!monitor_lenient && raster_expect.kind == EXPECT_GOOD) begin
      if (raster_line >= frame_height[frame])
        bench_fail($sformatf("raster frame %0d has more than %0d active lines", frame, frame_height[frame]));
      expected = line_crc[frame_line[frame] + raster_line][31:0];
      if (crc != expected) begin
        if (crc == black_line_crc && raster_expect.allow_black) begin
          black_lines_total++;
          frame_black.push_back(raster_line);
        end else if (crc == black_line_crc) begin
          bench_fail($sformatf("frame %0d (%s) line %0d is black, the model gives CRC %08h", frame, frame_case[frame],
                               raster_line, expected));
        end else begin
          bench_fail($sformatf("frame %0d (%s) line %0d has CRC %08h, the model gives %08h", frame, frame_case[frame],
                               raster_line, crc, expected));
        end
      end
    end else if (crc == black_line_crc) begin
      frame_black.push_back(raster_line);
    end
    raster_line++;
  endtask

  task automatic video_unlock();
    if (raster_in_frame)
      raster_close(1'b1);
    video_locked = 1'b0;
    video_checking = 1'b0;
    eav_seen = 1'b0;
    line_valid = 1'b0;
  endtask

  task automatic reference_word(input logic [19:0] word);
    logic [9:0] code;
    bit         vertical;
    bit         horizontal;
    bit         bad;

    code = word[19:10];
    vertical = code[7];
    horizontal = code[6];
    bad = word[9:0] != code || code[9] != 1'b1 || code[8] != 1'b0 || code[5] != (vertical ^ horizontal)
          || code[4] != horizontal || code[3] != vertical || code[2] != (vertical ^ horizontal) || code[1:0] != 2'b00;
    if (bad && video_checking)
      bench_fail($sformatf("bad timing reference word %05h", word));

    if (!video_locked) begin
      video_locked = 1'b1;
      video_position = horizontal ? 1923 : 2199;
      raster_blank_lines = 0;
    end else if (video_position != (horizontal ? 1923 : 2199)) begin
      if (video_checking)
        bench_fail($sformatf("%s ends at sample %0d", horizontal ? "EAV" : "SAV", video_position));
      video_unlock();
      video_locked = 1'b1;
      video_position = horizontal ? 1923 : 2199;
    end

    if (horizontal) begin
      if (!video_checking && $realtime >= video_settle_ns && !bad)
        video_checking = 1'b1;
      eav_seen = 1'b1;
      eav_vertical = vertical;
      line_valid = 1'b0;
    end else begin
      if (video_checking && eav_seen && vertical != eav_vertical)
        bench_fail("SAV and EAV of one line differ in V");
      line_valid = eav_seen;
      line_vertical = vertical;
      line_running_crc = 32'hffffffff;
      if (line_valid) begin
        if (!vertical && !raster_in_frame)
          raster_open();
        if (vertical && raster_in_frame)
          raster_close(1'b0);
        if (vertical)
          raster_blank_lines++;
      end
    end
  endtask

  always @(posedge vid_clk) begin : monitor
    logic [19:0] word;
    bit          reference;
    real         period;

    word = vid_data;
    if (checks_armed && !test_mode && vid_edge_ns >= 0.0) begin
      period = $realtime - vid_edge_ns;
      if (period < VID_PERIOD - 0.05 || period > VID_PERIOD + 0.05)
        bench_fail($sformatf("vid_clk period %0.3f ns", period));
    end
    vid_edge_ns = test_mode ? -1.0 : $realtime;
    // The forwarded clock is the inverse of the reference, so it rises while the reference is low.
    if (checks_armed && !test_mode && rst_vid_n && vid_refclk !== 1'b0)
      bench_fail("vid_clk rises while vid_refclk is high");

    if (!checks_armed || test_mode || !rst_vid_n) begin
      video_unlock();
    end else begin
      if (video_locked)
        video_position = (video_position == 2199) ? 0 : video_position + 1;
      reference = video_history[2] == 20'hfffff && video_history[1] == 20'h0 && video_history[0] == 20'h0;
      if (reference) begin
        reference_word(word);
      end else if (video_locked) begin
        if (video_checking && (video_position == 1923 || video_position == 2199))
          bench_fail($sformatf("no %s at sample %0d", (video_position == 1923) ? "EAV" : "SAV", video_position));
        if (video_position >= 1924 && video_position <= 2195) begin
          if (video_checking && (word[19:10] != BLANK_Y || word[9:0] != BLANK_C))
            bench_fail($sformatf("horizontal blanking sample %0d is %05h", video_position, word));
        end else if (video_position <= 1919 && line_valid) begin
          if (line_vertical) begin
            if (video_checking && (word[19:10] != BLANK_Y || word[9:0] != BLANK_C))
              bench_fail($sformatf("vertical blanking sample %0d is %05h", video_position, word));
          end else begin
            line_running_crc = crc_word(line_running_crc, word);
            if (video_position == 1919)
              line_done();
          end
        end
      end
    end
    video_history[2] = video_history[1];
    video_history[1] = video_history[0];
    video_history[0] = word;
  end
