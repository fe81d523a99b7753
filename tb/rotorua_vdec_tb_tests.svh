  // SEQUENCES
  real next_frame_ns;  // earliest start of the next frame, one frame period after the last
  bit  traffic_done;
  string figures [$];  // printed last, just before the verdict

  // Runs whose length follows the case files move the limit once they are loaded.
  function automatic real test_limit_ns(input string name);
    case (name)
      "late":      return 110.0 * LINE_NS;
      "spread":    return 110.0 * LINE_NS;
      "shift":     return 60.0 * LINE_NS;
      default:     return 220.0 * LINE_NS;
    endcase
  endfunction

  function automatic string line_list(input int lines [$]);
    string text;

    text = "";
    foreach (lines[index])
      text = {text, $sformatf(" %0d", lines[index])};
    return text;
  endfunction

  task automatic extend_watchdog(input int lines);
    watchdog_ns = $realtime + real'(lines + 40) * LINE_NS;
  endtask

  // A register whose reset is already low when the simulation starts sees no edge and acts only at its first clock
  // edge, so the pin checks start 100 ns (seven video clocks) into the first reset.
  task automatic power_on(input real length_ns);
    #0.5;
    rst_core_n = 1'b0;
    rst_in_n = 1'b0;
    rst_vid_n = 1'b0;
    #100.0;
    checks_armed = 1'b1;
    #(length_ns - 100.0);
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_vid_n = 1'b1;
    next_frame_ns = $realtime;
  endtask

  task automatic reset_pulse(input bit core, input bit ingress, input bit video, input real length_ns);
    video_disturb($realtime + length_ns + 2.0 * LINE_NS);
    if (core)
      rst_core_n = 1'b0;
    if (ingress)
      rst_in_n = 1'b0;
    if (video)
      rst_vid_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_vid_n = 1'b1;
  endtask

  // FRAMES
  task automatic send_frame(input int frame, input int pace, input int kind, input bit check_latency,
                            input bit allow_black);
    real start_ns;

    mac_wait();
    start_ns = ($realtime > next_frame_ns) ? $realtime : next_frame_ns;
    mac_start(frame, pace, start_ns);
    if (kind != EXPECT_NONE) begin
      expect_frame(kind, frame, mac_job, check_latency, allow_black);
      next_frame_ns = start_ns + real'(frame_height[frame] + FRAME_GAP_LINES) * LINE_NS;
    end
  endtask

  task automatic wait_quiet(input real lines, input string what);
    real deadline;

    deadline = $realtime + lines * LINE_NS;
    while (mac_active || expect_queue.size() != 0 || raster_in_frame) begin
      if ($realtime > deadline)
        bench_fail($sformatf("%s: not done after %0.0f lines (MAC sent %0d of %0d bytes, %0d frames awaited, %s)",
                             what, lines, mac_sent, mac_length, expect_queue.size(),
                             raster_in_frame ? $sformatf("raster at line %0d", raster_line) : "raster idle"));
      #(LINE_NS / 8.0);
    end
  endtask

  task automatic wait_raster_line(input int line, input real lines);
    real deadline;

    deadline = $realtime + lines * LINE_NS;
    while (!(raster_in_frame && raster_line >= line)) begin
      if ($realtime > deadline)
        bench_fail($sformatf("raster line %0d of the frame not reached", line));
      #(VID_PERIOD * 64.0);
    end
  endtask

  function automatic logic [9:0] edited(input int frame, input int offset, input logic [7:0] value);
    return {stream[frame_first[frame] + offset][9:8], value};
  endfunction

  task automatic expect_irq(input bit level, input string what);
    #(16.0 * core_period);
    if (irq !== level)
      bench_fail($sformatf("irq is %b, expected %b (%s)", irq, level, what));
  endtask

  task automatic check_counters(input int frames, input int errors, input int underflows, input string what);
    register_expect(REG_FRAMES, 16'(frames), 16'hffff, {what, ": FRAMES"});
    register_expect(REG_ERRORS, 16'(errors), 16'hffff, {what, ": ERRORS"});
    register_expect(REG_UNDERFLOWS, 16'(underflows), 16'hffff, {what, ": UNDERFLOWS"});
  endtask

  function automatic int lines_of_frames(input string name);
    int total;

    total = 0;
    for (int frame = 0; frame < frames_used; frame++)
      if (frame_case[frame] == name)
        total = total + frame_height[frame] + FRAME_GAP_LINES;
    return total;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload":  test_workload();
      "directed":  test_directed();
      "short":     test_short();
      "corrupt":   test_corrupt();
      "drops":     test_drops();
      "resets":    test_resets();
      "reset_min": test_reset_min();
      "late":      test_late();
      "pause":     test_pause();
      "spread":    test_spread();
      "spi":       test_spi();
      "shift":     test_shift();
      default:     bench_fail({"unknown test ", name});
    endcase
    if (expect_queue.size() != 0 || raster_in_frame || mac_active)
      bench_fail("the test ended with frames still awaited");
    $display("%s ends at %0.1f us, %0.0f core cycles, %0.1f video lines", name, $realtime / 1000.0,
             $realtime / core_period, $realtime / LINE_NS);
    foreach (figures[index])
      $display("FIGURE %s", figures[index]);
    bench_pass();
  endtask

  // WORKLOAD
  // Back-to-back frames at the nominal pace. Underflows are counted, and the locked goal judges the figure.
  // PRC_CYCLES counts the wait for bytes, so it follows the source. A last frame sent as fast as in_hold allows finds
  // every byte waiting, and its PRC_CYCLES is the decoder's own time for a precinct (decode_cycles). Set against
  // the two-line window this gives the margin on the frame rate.
  task automatic test_workload();
    int  count;
    int  frame;
    int  underflows;
    int  precinct_cycles;
    int  synth_cycles;
    int  decode_cycles;
    real window_cycles;

    load_case("workload");
    count = case_frames("workload");
    if (count > 2)
      count = 2;
    extend_watchdog(count * (frame_height[case_frame("workload", 0)] + FRAME_GAP_LINES));
    power_on(1000.0);
    #(1000.0);
    for (int index = 0; index < count; index++) begin
      frame = case_frame("workload", index);
      send_frame(frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b1);
    end
    wait_quiet(real'(lines_of_frames("workload") + 10), "workload");

    register_value(REG_UNDERFLOWS, underflows);
    if (underflows != black_lines_total)
      bench_fail($sformatf("UNDERFLOWS reads %0d, %0d black lines were seen", underflows, black_lines_total));
    register_expect(REG_FRAMES, 16'(count), 16'hffff, "frames decoded");
    register_expect(REG_ERRORS, 16'h0000, 16'hffff, "no stream errors");
    register_expect(REG_STATUS, (underflows > 0) ? 16'h0009 : 16'h0008, 16'hffff, "frame done only");
    register_value(REG_PRC_CYCLES, precinct_cycles);
    register_value(REG_SYNTH_CYCLES, synth_cycles);
    if (synth_cycles == 0 || precinct_cycles < synth_cycles)
      bench_fail($sformatf("PRC_CYCLES %0d and SYNTH_CYCLES %0d", precinct_cycles, synth_cycles));
    $display("workload: %0d frames of %0d lines, latency at most %0.2f lines, MAC held at most %0d bytes", count,
             frame_height[case_frame("workload", 0)], latency_max_ns / LINE_NS, mac_backlog_max);

    // DECODE RATE WITHOUT THE SOURCE'S PACE
    register_write(REG_PRC_CYCLES, 16'h0000);
    frame = case_frame("workload", 0);
    extend_watchdog(frame_height[frame] + FRAME_GAP_LINES);
    send_frame(frame, PACE_BURST, EXPECT_GOOD, 1'b1, 1'b1);
    wait_quiet(real'(frame_height[frame] + 10), "workload frame at the full rate");
    register_value(REG_UNDERFLOWS, underflows);
    if (underflows != black_lines_total)
      bench_fail($sformatf("UNDERFLOWS reads %0d, %0d black lines were seen", underflows, black_lines_total));
    register_value(REG_PRC_CYCLES, decode_cycles);
    if (decode_cycles < synth_cycles)
      bench_fail($sformatf("PRC_CYCLES %0d at the full rate and SYNTH_CYCLES %0d", decode_cycles, synth_cycles));
    window_cycles = 2.0 * LINE_NS / core_period;
    $display("workload at the full rate: %0d cycles a precinct against a window of %0.0f, frame rate margin %0.1f%%",
             decode_cycles, window_cycles, 100.0 * (window_cycles / real'(decode_cycles) - 1.0));

    figures.push_back($sformatf("underflows %0d", underflows));
    figures.push_back($sformatf("precinct_cycles %0d", precinct_cycles));
    figures.push_back($sformatf("synth_cycles %0d", synth_cycles));
    figures.push_back($sformatf("decode_cycles %0d", decode_cycles));
    figures.push_back($sformatf("frame_rate_margin_pct %0.1f", 100.0 * (window_cycles / real'(decode_cycles) - 1.0)));
  endtask

  // DIRECTED AND SHORT FRAMES
  // The directed frames and the smooth one have precincts beyond the 1,920 bytes of 4 bits a pixel, so they come at
  // the nominal pace, and the MAC holds what in_hold keeps back.
  task automatic test_directed();
    int count;

    load_case("directed");
    load_case("smooth");
    count = case_frames("directed") + case_frames("smooth");
    extend_watchdog(lines_of_frames("directed") + lines_of_frames("smooth"));
    power_on(1000.0);
    #(1000.0);
    for (int index = 0; index < case_frames("directed"); index++)
      send_frame(case_frame("directed", index), PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    for (int index = 0; index < case_frames("smooth"); index++)
      send_frame(case_frame("smooth", index), PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait_quiet(real'(lines_of_frames("directed") + lines_of_frames("smooth") + 10), "directed frames");
    check_counters(count, 0, 0, "directed frames");
    register_expect(REG_STATUS, 16'h0008, 16'hffff, "frame done only");
    register_expect(REG_LEVEL, 16'h0000, 16'hffff, "idle");
  endtask

  // Short frames spread evenly over their active lines (the slowest source that the ingress rules allow, for which
  // the MAC may hold at most 2,048 bytes), then the tallest again as fast as in_hold allows, each with another MAC
  // stop latency.
  task automatic test_short();
    int count;
    int tallest;
    int precinct_cycles;
    int synth_cycles;

    load_case("short");
    count = case_frames("short");
    find_frame(2, 1080, 1'b1, tallest);
    extend_watchdog(lines_of_frames("short") + frame_height[tallest] + FRAME_GAP_LINES);
    power_on(1000.0);
    #(1000.0);
    for (int index = 0; index < count; index++) begin
      mac_wait();
      mac_stop_latency = STOP_LATENCY_MAX - 3 * index;
      if (mac_stop_latency < 0)
        mac_stop_latency = 0;
      send_frame(case_frame("short", index), PACE_EVEN, EXPECT_GOOD, 1'b1, 1'b0);
      // A two-line frame synthesizes one precinct, in bank A alone, so both maxima come from that bank.
      if (index == 0) begin
        mac_wait();
        wait_quiet(real'(frame_height[case_frame("short", 0)] + 10), "first short frame");
        register_value(REG_PRC_CYCLES, precinct_cycles);
        register_value(REG_SYNTH_CYCLES, synth_cycles);
        if (synth_cycles == 0 || precinct_cycles < synth_cycles)
          bench_fail($sformatf("bank A alone: PRC_CYCLES %0d and SYNTH_CYCLES %0d", precinct_cycles, synth_cycles));
      end
    end
    mac_wait();
    mac_stop_latency = 0;
    send_frame(tallest, PACE_BURST, EXPECT_GOOD, 1'b1, 1'b0);
    mac_wait();
    mac_stop_latency = STOP_LATENCY_MAX;
    wait_quiet(real'(lines_of_frames("short") + frame_height[tallest] + 10), "short frames");
    check_counters(count + 1, 0, 0, "short frames");
    register_expect(REG_STATUS, 16'h0008, 16'hffff, "frame done only");
    register_expect(REG_LEVEL, 16'h0000, 16'hffff, "idle");
  endtask

  // CORRUPT AND TRUNCATED STREAMS
  // A bad picture header ends the frame before its announcement, so no raster frame follows. A later error drops a
  // frame that the raster has been told of, and the raster runs it to its end in black. Either way the error is
  // counted once and the next good frame decodes.
  task automatic send_case_frame(input int frame);
    if (!frame_dropped[frame])
      send_frame(frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    else
      send_frame(frame, PACE_BURST, frame_announced[frame] ? EXPECT_DROPPED : EXPECT_NONE, 1'b0, 1'b0);
  endtask

  task automatic test_corrupt();
    int frame;
    int offset;
    int size;
    int good;
    int errors;

    load_case("corrupt");
    load_case("short");
    find_frame(2, 2, 1'b0, frame);
    extend_watchdog(lines_of_frames("corrupt") + 12 * (frame_height[frame] + FRAME_GAP_LINES));
    power_on(1000.0);
    #(1000.0);
    good = 0;
    errors = 0;

    // MODEL CASE
    for (int index = 0; index < case_frames("corrupt"); index++) begin
      send_case_frame(case_frame("corrupt", index));
      if (frame_dropped[case_frame("corrupt", index)])
        errors++;
      else
        good++;
    end
    wait_quiet(real'(lines_of_frames("corrupt") + 10), "corrupt case");
    check_counters(good, errors, 0, "corrupt case");
    register_expect(REG_STATUS, 16'h000a, 16'hffff, "stream error and frame done");
    register_write(REG_STATUS, 16'h0002);
    register_expect(REG_STATUS, 16'h0008, 16'hffff, "stream error cleared");

    // PICTURE HEADER
    plan_edit(5, edited(frame, 5, 8'h09));
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    plan_edit(7, edited(frame, 7, frame_byte(frame, 7) ^ 8'h01));
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    plan_edit(9, edited(frame, 9, frame_byte(frame, 9) | 8'h01));
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    plan_edit(10, edited(frame, 10, 8'h02));
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    errors = errors + 4;

    // PRECINCT AND PACKET HEADERS, EOC
    offset = precinct_offset[frame_precinct[frame]] + 4;
    plan_edit(offset, edited(frame, offset, 8'd25));
    send_frame(frame, PACE_BURST, EXPECT_DROPPED, 1'b0, 1'b0);
    offset = packet_offset(frame, 0, 23);
    plan_edit(offset, edited(frame, offset, frame_byte(frame, offset) | 8'h02));
    send_frame(frame, PACE_BURST, EXPECT_DROPPED, 1'b0, 1'b0);
    offset = packet_offset(frame, 0, 0) + 2;
    plan_edit(offset, edited(frame, offset, frame_byte(frame, offset) + 8'h01));
    send_frame(frame, PACE_BURST, EXPECT_DROPPED, 1'b0, 1'b0);
    offset = frame_length[frame] - 1;
    plan_edit(offset, edited(frame, offset, 8'h12));
    send_frame(frame, PACE_BURST, EXPECT_DROPPED, 1'b0, 1'b0);
    errors = errors + 4;
    send_frame(frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    good++;
    wait_quiet(real'(5 * (frame_height[frame] + FRAME_GAP_LINES) + 6), "frame after header and EOC errors");
    check_counters(good, errors, 0, "header and EOC errors");

    // TWO ERRORS ON ONE BYTE
    // An in_sop byte that cuts a frame inside its picture header and is no SOC itself is two stream errors. A good
    // in_sop byte followed by a wrong SOC marker is two as well, one on each byte.
    plan_truncate(8);
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    plan_edit(0, edited(frame, 0, 8'hfe));
    plan_truncate(1);
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    mac_wait();
    #(1000.0);
    errors = errors + 2;
    register_expect(REG_ERRORS, 16'(errors), 16'hffff, "in_sop byte FE inside a picture header");
    plan_truncate(8);
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    plan_edit(1, edited(frame, 1, 8'h13));
    plan_truncate(2);
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    mac_wait();
    #(1000.0);
    errors = errors + 2;
    register_expect(REG_ERRORS, 16'(errors), 16'hffff, "in_sop byte FF and SOC 13 inside a picture header");

    // CUT FRAME, THE NEXT IN_SOP ARRIVES AT ONCE
    // The in_sop byte that ends the cut frame begins the next one, which must decode.
    size = precinct_offset[frame_precinct[frame] + 1] - precinct_offset[frame_precinct[frame]];
    plan_truncate(precinct_offset[frame_precinct[frame]] + size / 2);
    send_frame(frame, PACE_BURST, EXPECT_DROPPED, 1'b0, 1'b0);
    mac_wait();
    next_frame_ns = $realtime;
    send_frame(frame, PACE_NOMINAL, EXPECT_GOOD, 1'b0, 1'b0);
    errors++;
    good++;
    wait_quiet(real'(2 * (frame_height[frame] + FRAME_GAP_LINES) + 6), "frame after a cut frame");
    check_counters(good, errors, 0, "cut frame");
    register_expect(REG_STATUS, 16'h000a, 16'hffff, "stream error and frame done");
  endtask

  // DROPS BEHIND A COMPLETE FRAME
  // A frame whose EOC has been accepted is shown whole, whatever happens to the frames behind it. A ten-line frame is
  // followed at once by five bad frames, one for each point where the parser can drop a frame: the SOC, the picture
  // header, the precinct header, the first packet once bank A is granted, and a cut 200 bytes into precinct 0 by the
  // next in_sop. The last two hold bank A while the end pass of the ten-line frame holds bank B. The two-line frame
  // that cuts the fifth is complete and waits for the raster when a sixth bad frame is dropped in its precinct
  // header. Last, rst_in_n falls while the four-line frame after it is on the raster with its EOC accepted.
  task automatic send_bad_frame(input int frame, input int length);
    plan_truncate(length);
    mac_wait();
    next_frame_ns = $realtime;
    send_frame(frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
  endtask

  task automatic test_drops();
    int tall;
    int waiting;
    int last;
    int offset;

    load_case("drop");
    load_case("short");
    tall = case_frame("drop", 0);
    find_frame(2, 2, 1'b0, waiting);
    find_frame(4, 4, 1'b0, last);
    power_on(1000.0);
    #(1000.0);
    send_frame(tall, PACE_BURST, EXPECT_GOOD, 1'b1, 1'b0);

    // FIVE WAYS TO DROP
    plan_edit(1, edited(last, 1, 8'h13));
    send_bad_frame(last, 2);
    plan_edit(8, edited(last, 8, 8'h00));
    plan_edit(9, edited(last, 9, 8'h00));
    send_bad_frame(last, 10);
    offset = precinct_offset[frame_precinct[last]] + 3;
    plan_edit(offset, edited(last, offset, 8'h20));
    send_bad_frame(last, offset + 1);
    offset = packet_offset(last, 0, 0);
    plan_edit(offset, edited(last, offset, frame_byte(last, offset) | 8'h80));
    send_bad_frame(last, offset + 1);
    send_bad_frame(last, precinct_offset[frame_precinct[last]] + 200);

    // A COMPLETE FRAME WAITING
    mac_wait();
    next_frame_ns = $realtime;
    send_frame(waiting, PACE_BURST, EXPECT_GOOD, 1'b0, 1'b0);
    offset = precinct_offset[frame_precinct[last]] + 3;
    plan_edit(offset, edited(last, offset, 8'h20));
    send_bad_frame(last, offset + 1);
    mac_wait();
    next_frame_ns = $realtime;
    send_frame(last, PACE_BURST, EXPECT_GOOD, 1'b0, 1'b0);

    // INGRESS RESET WITH THE EOC ACCEPTED
    wait (expect_queue.size() == 0);
    wait_raster_line(1, real'(frame_height[last] + 8));
    register_expect(REG_FRAMES, 16'h0003, 16'hffff, "EOC of the frame on the raster accepted");
    $display("rst_in_n at %0.1f ns, raster line %0d of the last frame", $realtime, raster_line);
    rst_in_n = 1'b0;
    #(RESET_MIN_NS);
    rst_in_n = 1'b1;
    wait_quiet(real'(frame_height[last] + 10), "frames behind the dropped ones");
    check_counters(3, 6, 0, "dropped frames behind complete ones");
    register_expect(REG_STATUS, 16'h000e, 16'hffff, "stream error, stream break and frame done");
    register_expect(REG_LEVEL, 16'h0000, 16'hffff, "idle");
  endtask

  // RESETS
  // Each reset alone while the MAC sends and the raster shows the frame, an access in the first cycle after it
  // ends, then the next frame against the model. The video checks stay on over rst_core_n, which leaves the video
  // timing running.
  task automatic reset_with_access(input int domain, input real length_ns);
    logic [15:0] value;

    if (domain != 2)
      video_disturb($realtime + length_ns + 2.0 * LINE_NS);
    case (domain)
      0:       rst_in_n = 1'b0;
      1:       rst_vid_n = 1'b0;
      default: rst_core_n = 1'b0;
    endcase
    #(length_ns);

    // Release in mid-cycle with a byte already on the pins, and start an SPI read at once.
    @(posedge in_clk);
    #3.0;
    if (domain != 1)
      mac_force = 1'b1;
    @(posedge in_clk);
    #5.0;
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_vid_n = 1'b1;
    #0.1;
    // The core logic stays in reset for a few cycles after the pin, so this read may be ignored, but it must not
    // return anything else, and the next one must work.
    if (domain == 2) begin
      register_read(REG_ID, value);
      if (value !== ID_VALUE && value !== 16'h0000)
        bench_fail($sformatf("SPI read of ID begun in the first cycle after rst_core_n gives %04h", value));
      register_expect(REG_ID, ID_VALUE, 16'hffff, "second read after rst_core_n");
    end else begin
      register_read(REG_STATUS, value);
      if (value[2] !== 1'b1)
        bench_fail($sformatf("STATUS %04h after %s alone shows no stream break", value,
                             (domain == 0) ? "rst_in_n" : "rst_vid_n"));
    end
  endtask

  task automatic test_resets();
    int    busy;
    int    short_frame;
    int    order [3];
    int    swap;
    int    other;
    int    frames;
    int    sample;
    int    cut_line;
    string names [3];

    names[0] = "rst_in_n";
    names[1] = "rst_vid_n";
    names[2] = "rst_core_n";
    load_case("short");
    load_case("directed");
    find_frame(8, 8, 1'b1, busy);
    find_frame(2, 4, 1'b0, short_frame);
    for (int index = 0; index < 3; index++)
      order[index] = index;
    for (int index = 2; index > 0; index--) begin
      other = random_between(0, index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    power_on(1000.0);
    #(1000.0);
    frames = 0;

    // At the even pace the MAC is still sending the last precinct while the raster shows lines 1 and 2. rst_core_n
    // falls between an EAV that announced an active line and its SAV, where the SAV must carry the same V, the line
    // after it is sent black, and the raster returns to blanking at its EAV.
    for (int step = 0; step < 3; step++) begin
      send_frame(busy, PACE_EVEN, EXPECT_GOOD, 1'b1, 1'b0);
      wait_raster_line(1, real'(frame_height[busy] + 8));
      if (order[step] == 2) begin
        sample = random_between(1936, 2183);
        while (!(raster_in_frame && video_position == sample && !eav_vertical))
          @(posedge vid_clk);
        if (!video_checking)
          bench_fail("the video checks are off before rst_core_n");
        cut_line = raster_line;
      end else begin
        #(random_time(0.0, LINE_NS));
      end
      if (!mac_active)
        $display("note: the MAC had finished the frame before %s", names[order[step]]);
      video_drop_current((order[step] == 0) ? EXPECT_DROPPED : EXPECT_CUT);
      $display("%s alone at %0.1f ns, raster line %0d, video sample %0d", names[order[step]], $realtime, raster_line,
               video_position);
      reset_with_access(order[step], random_time(RESET_MIN_NS, 4.0 * RESET_MIN_NS));
      if (order[step] == 2)
        frames = 0;
      else
        register_write(REG_STATUS, 16'h0004);
      mac_hurry();
      wait_quiet(real'(frame_height[busy] + 8), {"frame cut by ", names[order[step]]});
      if (order[step] == 2 && last_frame_lines != cut_line + 1)
        bench_fail($sformatf("rst_core_n after the EAV of line %0d, and the frame ran %0d lines", cut_line,
                             last_frame_lines));
      if (order[step] == 2 && (frame_black.size() == 0 || frame_black[frame_black.size() - 1] != cut_line))
        bench_fail($sformatf("line %0d is not black after rst_core_n", cut_line));
      register_expect(REG_STATUS, 16'h0000, 16'h0004, "stream break cleared");

      next_frame_ns = $realtime;
      send_frame(short_frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
      frames++;
      wait_quiet(real'(frame_height[short_frame] + 10), {"frame after ", names[order[step]]});
      check_counters(frames, 0, 0, {"after ", names[order[step]]});
    end

    // VIDEO RESET HELD OVER A PICTURE HEADER
    // A whole frame arrives while rst_vid_n is low. The core must discard it, since no raster could drain its banks,
    // and decode the next frame once the video domain is out of reset.
    rst_vid_n = 1'b0;
    #(RESET_MIN_NS);
    send_frame(short_frame, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    mac_wait();
    #(2.0 * LINE_NS);
    register_expect(REG_LEVEL, 16'h0000, 16'h0300, "no bank taken during a video reset");
    rst_vid_n = 1'b1;
    #(2.0 * LINE_NS);
    register_write(REG_STATUS, 16'h0004);
    next_frame_ns = $realtime;
    send_frame(short_frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    frames++;
    wait_quiet(real'(frame_height[short_frame] + 10), "frame after a long video reset");
    check_counters(frames, 0, 0, "after a long video reset");
  endtask

  // Resets at their minimum length: all three from the start state, then alone and together at random points.
  task automatic test_reset_min();
    int          short_frame;
    int          busy;
    int          masks [6];
    int          swap;
    int          other;
    real         span;

    load_case("short");
    load_case("directed");
    find_frame(2, 4, 1'b0, short_frame);
    find_frame(4, 8, 1'b1, busy);
    power_on(RESET_MIN_NS);
    send_frame(short_frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait_quiet(real'(frame_height[short_frame] + 10), "frame after the first reset");
    check_counters(1, 0, 0, "after the first reset");

    // RANDOM POINTS
    masks[0] = 7;
    masks[1] = 1;
    masks[2] = 2;
    masks[3] = 4;
    masks[4] = random_between(1, 7);
    masks[5] = random_between(1, 7);
    for (int index = 5; index > 0; index--) begin
      other = random_between(0, index);
      swap = masks[index];
      masks[index] = masks[other];
      masks[other] = swap;
    end
    monitor_lenient = 1'b1;
    chaos = 1'b1;
    send_frame(busy, PACE_NOMINAL, EXPECT_NONE, 1'b0, 1'b0);
    span = real'(frame_height[busy] + 4) * LINE_NS / 6.0;
    traffic_done = 1'b0;
    fork
      begin : traffic
        logic [15:0] word;
        for (int index = 0; index < 40; index++) begin
          register_read(REG_ID, word);
          #(random_time(0.0, 2000.0));
        end
        traffic_done = 1'b1;
      end
    join_none
    for (int index = 0; index < 6; index++) begin
      #(random_time(0.0, span));
      $display("minimum reset of%s%s%s at %0.1f ns", masks[index][2] ? " core" : "", masks[index][0] ? " ingress" : "",
               masks[index][1] ? " video" : "", $realtime);
      reset_pulse(masks[index][2], masks[index][0], masks[index][1], RESET_MIN_NS);
    end
    mac_hurry();
    mac_wait();
    wait (traffic_done);
    #(real'(frame_height[busy] + 8) * LINE_NS);
    wait_quiet(real'(frame_height[busy] + 8), "raster after the minimum resets");
    chaos = 1'b0;
    monitor_lenient = 1'b0;

    // NEXT FRAME
    register_expect(REG_ID, ID_VALUE, 16'hffff, "after the minimum resets");
    register_expect(REG_CTRL, 16'h0001, 16'hffff, "reset value after rst_core_n");
    register_write(REG_STATUS, 16'h000f);
    register_write(REG_FRAMES, 16'h0000);
    register_write(REG_ERRORS, 16'h0000);
    register_write(REG_UNDERFLOWS, 16'h0000);
    next_frame_ns = $realtime;
    send_frame(short_frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait_quiet(real'(frame_height[short_frame] + 10), "frame after the minimum resets");
    check_counters(1, 0, 0, "after the minimum resets");
  endtask

  // LATE PRECINCT
  // One precinct is held back three lines and then sent at once. Lines are black from its first line until the
  // decoder has caught up, every one of them is counted, no line is shifted, and the next frame decodes on time.
  // The architecture's decode rate lets the decoder catch up within four precincts.
  task automatic test_late();
    int  big;
    int  short_frame;
    int  late;
    int  underflows;
    int  first;
    real pause_lines;  // 3 unless +pause_lines gives another

    load_case("workload");
    load_case("short");
    find_frame(16, 1080, 1'b1, big);
    find_frame(2, 4, 1'b0, short_frame);
    late = (frame_precincts(big) > 8) ? 3 : frame_precincts(big) / 2;
    if (!$value$plusargs("pause_lines=%f", pause_lines))
      pause_lines = 3.0;
    power_on(1000.0);
    #(1000.0);
    register_write(REG_CTRL, 16'h0003);
    plan_pause(late, pause_lines * LINE_NS);
    send_frame(big, PACE_PAUSE, EXPECT_GOOD, 1'b1, 1'b1);
    wait_quiet(real'(frame_height[big] + 12), "frame with a late precinct");

    if (last_black.size() == 0)
      bench_fail("no line underflowed after a precinct three lines late");
    first = last_black[0];
    $display("late precinct %0d, %0.2f lines: black lines%s, latency %0.2f lines", late, pause_lines,
             line_list(last_black), latency_max_ns / LINE_NS);
    if (first != 2 * late - 1)
      bench_fail($sformatf("the first black line is %0d, the late precinct begins at line %0d", first, 2 * late - 1));
    if (last_black[last_black.size() - 1] >= first + 8)
      bench_fail($sformatf("line %0d is black, the decoder did not catch up within four precincts",
                           last_black[last_black.size() - 1]));
    register_value(REG_UNDERFLOWS, underflows);
    if (underflows != last_black.size())
      bench_fail($sformatf("UNDERFLOWS reads %0d for %0d black lines", underflows, last_black.size()));
    register_expect(REG_STATUS, 16'h0009, 16'hffff, "underflow and frame done");
    expect_irq(1'b1, "underflow with its enable set");
    register_write(REG_STATUS, 16'h0001);
    expect_irq(1'b0, "underflow cleared");
    register_write(REG_UNDERFLOWS, 16'h0000);

    send_frame(short_frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait_quiet(real'(frame_height[short_frame] + 10), "frame after the late one");
    check_counters(2, 0, 0, "after the late precinct");
  endtask

  // PAUSE BEFORE A PRECINCT
  // One frame of a case with one precinct held back and then sent at once. Its first byte is placed a number of video
  // clocks ahead of an EAV at the pins, which sets the start latency. This run is for scripts/pause_sweep.py, not for
  // sign-off: black lines are reported, not judged.
  task automatic test_pause();
    string name;
    int    index;
    int    frame;
    int    precinct;
    int    lead_clocks;
    int    underflows;
    real   pause_lines;
    real   eav_ns;
    real   start_ns;

    if (!$value$plusargs("case=%s", name))
      name = "workload";
    if (!$value$plusargs("frame=%d", index))
      index = 0;
    if (!$value$plusargs("precinct=%d", precinct))
      precinct = 3;
    if (!$value$plusargs("pause_lines=%f", pause_lines))
      pause_lines = 0.0;
    if (!$value$plusargs("lead_clocks=%d", lead_clocks))
      lead_clocks = 0;
    load_case(name);
    frame = case_frame(name, index);
    if (frame < 0)
      bench_fail($sformatf("case %s has no frame %0d", name, index));
    extend_watchdog(frame_height[frame] + 20);
    power_on(1000.0);

    // The monitor takes the EAV's last word at an edge, so it is read one step later.
    wait (video_checking);
    do begin
      @(posedge vid_clk);
      #(1.0);
    end while (video_position != 1923);
    eav_ns = $realtime - 1.0 - 3.0 * VID_PERIOD;
    start_ns = eav_ns + 3.0 * LINE_NS - real'(lead_clocks) * VID_PERIOD;

    plan_pause(precinct, pause_lines * LINE_NS);
    mac_start(frame, PACE_PAUSE, start_ns);
    expect_frame(EXPECT_GOOD, frame, mac_job, 1'b1, 1'b1);
    wait_quiet(real'(frame_height[frame] + 12), "frame with a paused precinct");

    register_value(REG_UNDERFLOWS, underflows);
    if (underflows != last_black.size())
      bench_fail($sformatf("UNDERFLOWS reads %0d for %0d black lines", underflows, last_black.size()));
    check_counters(1, 0, underflows, "after the paused frame");
    $write("pause: case %s frame %0d of %0d lines, precinct %0d, pause %0.4f lines, lead %0d clocks: ", name, index,
           frame_height[frame], precinct, pause_lines, lead_clocks);
    $display("latency %0.4f lines (%0.1f video clocks), black lines%s", latency_max_ns / LINE_NS,
             latency_max_ns / VID_PERIOD, line_list(last_black));
  endtask

  // SPREAD FRAME
  // A frame spread over its whole period instead of its active lines falls behind the raster.
  task automatic test_spread();
    int big;
    int short_frame;
    int underflows;

    load_case("workload");
    load_case("short");
    find_frame(16, 1080, 1'b1, big);
    find_frame(2, 4, 1'b0, short_frame);
    power_on(1000.0);
    #(1000.0);
    register_write(REG_CTRL, 16'h0003);
    send_frame(big, PACE_SPREAD, EXPECT_GOOD, 1'b1, 1'b1);
    wait_quiet(real'(frame_height[big] + 16), "spread frame");
    $display("spread frame: %0d black lines of %0d", last_black.size(), frame_height[big]);
    if (last_black.size() == 0)
      bench_fail("a frame spread over its whole period did not underflow");
    register_value(REG_UNDERFLOWS, underflows);
    if (underflows != last_black.size())
      bench_fail($sformatf("UNDERFLOWS reads %0d for %0d black lines", underflows, last_black.size()));
    expect_irq(1'b1, "underflow with its enable set");
    register_write(REG_STATUS, 16'h0001);
    expect_irq(1'b0, "underflow cleared");
    register_write(REG_UNDERFLOWS, 16'h0000);

    send_frame(short_frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait_quiet(real'(frame_height[short_frame] + 10), "frame after the spread one");
    check_counters(2, 0, 0, "after the spread frame");
  endtask

  // REGISTERS
  task automatic test_spi();
    int          tiny;
    int          busy;
    int          precinct_cycles;
    int          synth_cycles;
    int          unmapped [8];
    int          release_bit;
    logic [15:0] value;
    logic [15:0] reference;
    logic [23:0] bits;

    load_case("short");
    load_case("directed");
    find_frame(2, 2, 1'b0, tiny);
    find_frame(6, 8, 1'b1, busy);
    power_on(1000.0);
    #(1000.0);

    // Transfers run at the rated clock, each level exactly four core cycles. spi_miso is sampled 10 ns before each
    // rising edge, which stands for the output path and pad into 8 pF and the host's setup.
    spi_level_ns = 4.0 * core_period;
    spi_lead_ns = 10.0;

    // RESET VALUES
    register_expect(REG_ID, ID_VALUE, 16'hffff, "ID");
    register_expect(REG_CTRL, 16'h0001, 16'hffff, "CTRL reset value");
    register_expect(REG_STATUS, 16'h0000, 16'hffff, "STATUS reset value");
    check_counters(0, 0, 0, "reset values");
    register_expect(REG_LEVEL, 16'h0000, 16'hffff, "LEVEL reset value");
    register_expect(REG_PRC_CYCLES, 16'h0000, 16'hffff, "PRC_CYCLES reset value");
    register_expect(REG_SYNTH_CYCLES, 16'h0000, 16'hffff, "SYNTH_CYCLES reset value");
    unmapped = '{'h09, 'h0a, 'h0f, 'h10, 'h3f, 'h40, 'h55, 'h7f};
    foreach (unmapped[index])
      register_expect(unmapped[index], 16'h0000, 16'hffff, "unmapped address");

    // WRITES
    register_write(REG_ID, 16'hffff);
    register_expect(REG_ID, ID_VALUE, 16'hffff, "ID after a write");
    register_write(REG_LEVEL, 16'hffff);
    register_expect(REG_LEVEL, 16'h0000, 16'hffff, "LEVEL after a write");
    register_write(REG_CTRL, 16'hfffe);
    register_expect(REG_CTRL, 16'h000e, 16'hffff, "CTRL written, unused bits read 0");
    register_write(REG_CTRL, 16'h0001);
    register_expect(REG_CTRL, 16'h0001, 16'hffff, "CTRL written back");
    register_write('h7f, 16'h1234);
    register_write('h09, 16'hffff);
    register_expect('h7f, 16'h0000, 16'hffff, "unmapped address after a write");
    register_expect('h09, 16'h0000, 16'hffff, "unmapped address after a write");
    register_expect(REG_CTRL, 16'h0001, 16'hffff, "CTRL after unmapped writes");
    expect_irq(1'b0, "nothing pending");

    // STREAM ERROR
    plan_edit(10, edited(tiny, 10, 8'h02));
    send_frame(tiny, PACE_BURST, EXPECT_NONE, 1'b0, 1'b0);
    mac_wait();
    #(2000.0);
    register_expect(REG_STATUS, 16'h0002, 16'hffff, "stream error");
    register_expect(REG_ERRORS, 16'h0001, 16'hffff, "one stream error");
    expect_irq(1'b0, "stream error, enable clear");
    register_write(REG_CTRL, 16'h0005);
    expect_irq(1'b1, "stream error, enable set");
    register_write(REG_STATUS, 16'h0002);
    expect_irq(1'b0, "stream error cleared");
    register_expect(REG_STATUS, 16'h0000, 16'hffff, "stream error cleared");

    // STREAM BREAK
    register_write(REG_CTRL, 16'h0001);
    reset_pulse(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
    #(2000.0);
    register_expect(REG_STATUS, 16'h0004, 16'hffff, "stream break");
    expect_irq(1'b0, "stream break, enable clear");
    register_write(REG_CTRL, 16'h0009);
    expect_irq(1'b1, "stream break, enable set");
    register_write(REG_STATUS, 16'h0004);
    expect_irq(1'b0, "stream break cleared");
    register_write(REG_CTRL, 16'h0001);

    // INGRESS RESET RELEASE
    // rst_sync releases the ingress domain on the second in_clk edge after rst_in_n rises. With in_clk stopped, a
    // reset that follows one edge must not show a new stream break, because the core's flush from the first reset is
    // still high. After two edges the flush has ended, and the next reset shows one.
    in_clock_hold();
    video_disturb($realtime + 8.0 * RESET_MIN_NS + 2.0 * LINE_NS);
    rst_in_n = 1'b0;
    #(RESET_MIN_NS);
    register_write(REG_STATUS, 16'h0004);
    rst_in_n = 1'b1;
    #(IN_PERIOD);
    in_clock_pulse();
    #(2000.0);
    rst_in_n = 1'b0;
    #(RESET_MIN_NS);
    #(1000.0);
    register_read(REG_STATUS, value);
    if (value[2] !== 1'b0)
      bench_fail("one in_clk edge after rst_in_n rose ended the ingress reset");
    rst_in_n = 1'b1;
    #(IN_PERIOD);
    in_clock_pulse();
    in_clock_pulse();
    #(2000.0);
    rst_in_n = 1'b0;
    #(RESET_MIN_NS);
    #(1000.0);
    register_read(REG_STATUS, value);
    if (value[2] !== 1'b1)
      bench_fail("two in_clk edges after rst_in_n rose did not end the ingress reset");
    rst_in_n = 1'b1;
    in_clock_held = 1'b0;
    #(2000.0);
    register_write(REG_STATUS, 16'h0004);
    register_expect(REG_STATUS, 16'h0000, 16'hffff, "stream break of the release check cleared");

    // UNDERFLOW
    // The EOC is held back six lines, so the end-of-frame pass misses the slot of the last line.
    plan_pause(frame_precincts(tiny), 6.0 * LINE_NS);
    next_frame_ns = $realtime;
    send_frame(tiny, PACE_PAUSE, EXPECT_GOOD, 1'b1, 1'b1);
    wait_quiet(real'(frame_height[tiny] + 16), "frame with a late EOC");
    mac_wait();
    #(LINE_NS);
    if (last_black.size() != 1 || last_black[0] != frame_height[tiny] - 1)
      bench_fail($sformatf("%0d black lines with a late EOC, expected the last line alone", last_black.size()));
    register_expect(REG_UNDERFLOWS, 16'h0001, 16'hffff, "one underflow");
    register_expect(REG_FRAMES, 16'h0001, 16'hffff, "late frame completed");
    register_expect(REG_STATUS, 16'h0009, 16'hffff, "underflow and frame done");
    expect_irq(1'b0, "underflow, enable clear");
    register_write(REG_CTRL, 16'h0003);
    expect_irq(1'b1, "underflow, enable set");
    register_write(REG_STATUS, 16'h0001);
    expect_irq(1'b0, "underflow cleared");
    register_write(REG_CTRL, 16'h000f);
    expect_irq(1'b0, "frame done has no interrupt");
    register_write(REG_STATUS, 16'h0008);
    register_expect(REG_STATUS, 16'h0000, 16'hffff, "all cleared");
    register_write(REG_CTRL, 16'h0001);

    // CLEAR ON WRITE
    register_write(REG_FRAMES, 16'h5a5a);
    register_write(REG_ERRORS, 16'h0000);
    register_write(REG_UNDERFLOWS, 16'hffff);
    check_counters(0, 0, 0, "cleared by writes");
    register_value(REG_PRC_CYCLES, precinct_cycles);
    register_value(REG_SYNTH_CYCLES, synth_cycles);
    if (synth_cycles == 0 || precinct_cycles < synth_cycles)
      bench_fail($sformatf("PRC_CYCLES %0d and SYNTH_CYCLES %0d after a frame", precinct_cycles, synth_cycles));
    register_write(REG_PRC_CYCLES, 16'h0001);
    register_expect(REG_PRC_CYCLES, 16'h0000, 16'hffff, "PRC_CYCLES cleared");
    register_expect(REG_SYNTH_CYCLES, 16'(synth_cycles), 16'hffff, "SYNTH_CYCLES kept");
    register_write(REG_SYNTH_CYCLES, 16'h0001);
    register_expect(REG_SYNTH_CYCLES, 16'h0000, 16'hffff, "SYNTH_CYCLES cleared");

    // LEVEL UNDER LOAD
    // Sent as fast as in_hold allows, the third precinct waits for the bank of the first, which is held until the
    // slot of line 0 ends, at least 4.87 lines after the start.
    send_frame(busy, PACE_BURST, EXPECT_GOOD, 1'b1, 1'b0);
    #(mac_start_ns + 4.0 * LINE_NS - $realtime);
    if (in_hold !== 1'b1)
      bench_fail("in_hold is low while both banks are held and the MAC has bytes");
    register_read(REG_LEVEL, value);
    if (value[9:8] !== 2'b11 || value[5:0] < 16)
      bench_fail($sformatf("LEVEL reads %04h with both banks held and the FIFO full", value));
    wait_quiet(real'(frame_height[busy] + 10), "frame sent at once");
    register_expect(REG_LEVEL, 16'h0000, 16'hffff, "LEVEL when idle");

    // DECODE ENABLE
    register_write(REG_CTRL, 16'h0000);
    send_frame(tiny, PACE_NOMINAL, EXPECT_NONE, 1'b0, 1'b0);
    mac_wait();
    #(real'(frame_height[tiny] + FRAME_GAP_LINES) * LINE_NS);
    check_counters(1, 0, 0, "frame sent while decoding is off");
    register_write(REG_CTRL, 16'h0001);
    next_frame_ns = $realtime;
    send_frame(tiny, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait_quiet(real'(frame_height[tiny] + 10), "frame after decoding is on again");
    send_frame(busy, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait (mac_sent > precinct_offset[frame_precinct[busy] + 1]);
    register_write(REG_CTRL, 16'h0000);
    wait_quiet(real'(frame_height[busy] + 10), "frame in progress when decoding is turned off");
    check_counters(3, 0, 0, "frames decoded");
    register_write(REG_CTRL, 16'h0001);

    // READS AT THE RATED CLOCK
    // The other registers were checked against known values above. The two cycle maxima are read with six core
    // cycles a level and sampled at the rising edge, then again at the rated clock.
    for (int address = REG_PRC_CYCLES; address <= REG_SYNTH_CYCLES; address++) begin
      spi_level_ns = 6.0 * core_period;
      spi_lead_ns = 0.0;
      register_read(address, reference);
      spi_level_ns = 4.0 * core_period;
      spi_lead_ns = 10.0;
      register_expect(address, reference, 16'hffff, "read at the rated clock");
    end

    // TRANSFERS RUNNING WHEN RST_CORE_N ENDS
    // Chip select falls while rst_core_n is low. Released before the first rising edge, a write of CTRL must be
    // ignored. Released before a later bit, the bits from there on form a read of ID, which must not be answered.
    spi_level_ns = 0.0;
    spi_lead_ns = 0.0;
    video_disturb($realtime + 2.0 * RESET_MIN_NS + 2.0 * LINE_NS);
    rst_core_n = 1'b0;
    #(RESET_MIN_NS);
    spi_release_bit = 0;
    register_write(REG_CTRL, 16'hf00e);
    spi_release_bit = -1;
    register_expect(REG_CTRL, 16'h0001, 16'hffff, "write begun while rst_core_n was low");

    release_bit = random_between(1, 11);
    bits = 24'h800000 >> release_bit;
    video_disturb($realtime + RESET_MIN_NS + 24.0 * 2.0 * spi_half_ns() + 2.0 * LINE_NS);
    rst_core_n = 1'b0;
    #(RESET_MIN_NS);
    spi_release_bit = release_bit;
    spi_quiet = 1'b1;
    register_write(int'(bits[22:16]), bits[15:0]);
    spi_quiet = 1'b0;
    spi_release_bit = -1;
    register_expect(REG_ID, ID_VALUE, 16'hffff, $sformatf("after a transfer that rst_core_n left before bit %0d",
                                                          release_bit));
    register_expect(REG_CTRL, 16'h0001, 16'hffff, "after a transfer that rst_core_n left");
  endtask

  // SHIFT MODE
  // With scan_en high the stagger clocks group A on the first test-clock edge, group B on the second and group C on
  // the third, so an output driven by a flip-flop changes on one edge in three, at the same phase in every burst.
  localparam int SHIFT_PINS   = 23;
  localparam int SHIFT_BURSTS = 4;
  localparam int SHIFT_EDGES  = 90;

  int                    shift_phase [SHIFT_PINS];  // edge of the last change modulo 3, -1 before the first
  int                    shift_edge [SHIFT_PINS];
  int                    shift_burst_index [SHIFT_PINS];
  int                    shift_changes;
  logic [SHIFT_PINS-1:0] shift_seen;
  int                    shift_edges;     // SHIFT_EDGES unless +shift_edges gives more
  int                    shift_window;    // last edges of the last burst that power counts, all unless +shift_window
  real                   shift_from_ns;   // the power window of shift mode
  real                   shift_to_ns;
  logic [7:0]            shift_in [];     // scan inputs at each edge of the last burst
  logic [7:0]            shift_out [];    // scan outputs strobed after each edge of the last burst

  function automatic logic [SHIFT_PINS-1:0] shift_strobe();
    return {vid_data, in_hold, spi_miso, irq};
  endfunction

  function automatic string shift_pin_name(input int pin);
    if (pin >= 3)
      return $sformatf("vid_data[%0d]", pin - 3);
    return (pin == 2) ? "in_hold" : (pin == 1) ? "spi_miso" : "irq";
  endfunction

  // Entered 40% of a test period after an edge. Outputs are strobed 40% of a period before the next edge, except
  // after the last shift edge, where scan_en falls before the strobe and the tester strobes nothing.
  task automatic shift_burst(input int burst);
    logic [SHIFT_PINS-1:0] value;
    int                    phase;
    string                 earlier;

    scan_en = 1'b1;
    shift_from_ns = $realtime;
    if (burst == SHIFT_BURSTS - 1) begin
      shift_in = new[shift_edges + 1];
      shift_out = new[shift_edges + 1];
    end
    #(0.2 * TEST_PERIOD);
    shift_seen = shift_strobe();
    for (int edge_index = 1; edge_index <= shift_edges; edge_index++) begin
      if (burst == SHIFT_BURSTS - 1)
        shift_in[edge_index] = in_data;
      @(posedge core_clk);
      #(0.4 * TEST_PERIOD);
      if (edge_index == shift_edges - shift_window)
        shift_from_ns = $realtime;
      if (edge_index == shift_edges) begin
        scan_en = 1'b0;
        shift_to_ns = $realtime;
      end else
        in_data = 8'(random_word());
      #(0.2 * TEST_PERIOD);
      if (edge_index < shift_edges) begin
        value = shift_strobe();
        if (burst == SHIFT_BURSTS - 1)
          shift_out[edge_index] = vid_data[7:0];
        if (vid_clk !== 1'b0)
          bench_fail($sformatf("vid_clk is %b in test mode, not held low", vid_clk));
        phase = edge_index % 3;
        for (int pin = 0; pin < SHIFT_PINS; pin++) begin
          if (value[pin] !== shift_seen[pin]) begin
            if (shift_phase[pin] >= 0 && shift_phase[pin] != phase) begin
              earlier = $sformatf("edge %0d of burst %0d", shift_edge[pin], shift_burst_index[pin]);
              bench_fail($sformatf("%s changes after %s and after edge %0d of burst %0d, not on one edge in three",
                                   shift_pin_name(pin), earlier, edge_index, burst));
            end
            shift_phase[pin] = phase;
            shift_edge[pin] = edge_index;
            shift_burst_index[pin] = burst;
            shift_changes++;
          end
        end
        shift_seen = value;
      end
    end

    // Capture edge
    @(posedge core_clk);
    #(0.4 * TEST_PERIOD);
  endtask

  // CHAINS IN THE POWER WINDOW
  // Chain c shifts with group c / 3 (on edges 1 + c / 3, 4 + c / 3 and so on), and its scan output vid_data[c] repeats
  // the bit that in_data[c] gave it as many shifts earlier as the chain has flip-flops. That delay must be found within
  // the chain's shifts before the window, or the window would still count the captured data being shifted out. The
  // RTL has no chains, so a run with +shift_window needs the netlist.
  task automatic check_shift_chains();
    string lengths;

    lengths = "";
    for (int chain = 0; chain < 8; chain++) begin
      int edges [$];
      int lead_in;
      int measured;

      lead_in = 0;
      for (int edge_index = chain / 3 + 1; edge_index < shift_edges; edge_index += 3) begin
        edges.push_back(edge_index);
        if (edge_index <= shift_edges - shift_window)
          lead_in++;
      end
      if (edges.size() - lead_in < 64)
        bench_fail($sformatf("chain %0d shifts %0d times in the power window, too few to measure it", chain,
                             edges.size() - lead_in));

      measured = 0;
      for (int length = 1; length <= lead_in && measured == 0; length++) begin
        bit match;
        match = 1'b1;
        for (int shift = lead_in; shift < edges.size() && match; shift++)
          match = shift_out[edges[shift]][chain] === shift_in[edges[shift - length + 1]][chain];
        if (match)
          measured = length;
      end
      if (measured == 0)
        bench_fail($sformatf("vid_data[%0d] does not repeat in_data[%0d] within the %0d shifts before the %s", chain,
                             chain, lead_in, "power window, so the window counts captured data being shifted out"));
      lengths = {lengths, $sformatf(" %0d", measured)};
    end
    $display("shift: power window over the last %0d of %0d edges, chains of%s flip-flops full of burst data",
             shift_window, shift_edges, lengths);
  endtask

  // +shift_edges lengthens the bursts, +shift_window narrows the power window to the last edges of the last burst, and
  // +shift_only ends the run after the bursts. When the edges before the window are more than three times the longest
  // chain, every scan flip-flop of the netlist shifts random data in the window, as on the tester.
  task automatic test_shift();
    int short_frame;

    if (!$value$plusargs("shift_edges=%d", shift_edges))
      shift_edges = SHIFT_EDGES;
    if (!$value$plusargs("shift_window=%d", shift_window))
      shift_window = shift_edges;
    if (shift_window < 1 || shift_window > shift_edges)
      bench_fail($sformatf("+shift_window=%0d is not within the burst of %0d edges", shift_window, shift_edges));
    load_case("short");
    find_frame(2, 4, 1'b0, short_frame);
    power_on(1000.0);
    #(1000.0);

    // Shift starts shortly before an SAV, so that the codes move through the video output register in the bursts.
    while (!(video_locked && video_position >= 2180))
      @(posedge vid_clk);
    checks_armed = 1'b0;
    test_mode = 1'b1;
    core_half = TEST_PERIOD / 2.0;
    @(posedge core_clk);
    #(0.4 * TEST_PERIOD);
    for (int pin = 0; pin < SHIFT_PINS; pin++)
      shift_phase[pin] = -1;
    shift_changes = 0;
    for (int burst = 0; burst < SHIFT_BURSTS; burst++)
      shift_burst(burst);
    $display("shift: %0d output changes in %0d bursts of %0d edges, each pin at one phase", shift_changes,
             SHIFT_BURSTS, shift_edges);
    if (shift_changes < 2)
      bench_fail("fewer than two output changes in shift mode, so the stagger was not seen");
    if ($test$plusargs("shift_window"))
      check_shift_chains();
    if ($test$plusargs("shift_only")) begin
      figures.push_back($sformatf("shift_from_ns %0.3f", shift_from_ns));
      figures.push_back($sformatf("shift_to_ns %0.3f", shift_to_ns));
      return;
    end

    // ENTRY FROM RESET
    // In the documented order scan_en rises while the resets are low, and they are released 13.333 ns after a rising
    // edge at least eight test-clock cycles later. The next edge is shift edge 1, which clocks group A.
    rst_core_n = 1'b0;
    rst_in_n = 1'b0;
    rst_vid_n = 1'b0;
    scan_en = 1'b1;
    repeat (10)
      @(posedge core_clk);
    #(0.4 * TEST_PERIOD);
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_vid_n = 1'b1;
    shift_burst(SHIFT_BURSTS);

    // Back to functional mode through a full reset.
    rst_core_n = 1'b0;
    rst_in_n = 1'b0;
    rst_vid_n = 1'b0;
    #(100.0);
    test_mode = 1'b0;
    core_half = core_period / 2.0;
    #(100.0);
    checks_armed = 1'b1;
    #(800.0);
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_vid_n = 1'b1;
    #(1000.0);
    register_expect(REG_ID, ID_VALUE, 16'hffff, "ID after shift");
    register_expect(REG_CTRL, 16'h0001, 16'hffff, "CTRL after shift");
    register_expect(REG_STATUS, 16'h0000, 16'hffff, "STATUS after shift");
    check_counters(0, 0, 0, "after shift");
    next_frame_ns = $realtime;
    send_frame(short_frame, PACE_NOMINAL, EXPECT_GOOD, 1'b1, 1'b0);
    wait_quiet(real'(frame_height[short_frame] + 10), "frame after shift");
    check_counters(1, 0, 0, "frame after shift");
  endtask
