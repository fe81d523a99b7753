  // MAC MODEL
  // A job sends one frame. Each byte becomes available at a time set by the pacing, and is sent at the first in_clk
  // cycle after that in which the MAC's view of in_hold allows it.
  localparam int PACE_NOMINAL     = 0;  // precinct k spread over line 2k after the frame's start
  localparam int PACE_EVEN        = 1;  // precinct k spread over lines 2k and 2k+1
  localparam int PACE_SPREAD      = 2;  // the frame spread over its whole period instead of its active lines
  localparam int PACE_BURST       = 3;  // every byte available at the start
  localparam int PACE_PAUSE       = 4;  // nominal, but one precinct held back for a while and then sent at once
  localparam int MAC_JOBS         = 1024;
  localparam int MAC_HOLD_BYTES   = 2048;
  localparam int EDIT_SLOTS       = 4;
  localparam int FRAME_GAP_LINES  = 5;  // frame period is the height plus this, at least the latency
  localparam int STOP_LATENCY_MAX = 6;  // a two-flop synchronizer and four cycles to stop

  bit         mac_active;
  int         mac_job;
  int         mac_frame;
  int         mac_pace;
  real        mac_start_ns;
  real        mac_window_ns;     // one precinct every window
  real        mac_fill_ns;       // a precinct's bytes spread over this much of its window
  int         mac_pause_precinct;
  real        mac_pause_ns;
  int         mac_length;
  int         mac_edits;
  int         mac_edit_offset [EDIT_SLOTS];
  logic [9:0] mac_edit_word [EDIT_SLOTS];
  int         mac_sent;
  int         mac_available;
  int         mac_segment;       // precinct of the byte at mac_available, -1 in the frame header
  int         mac_backlog_max;
  int         mac_stop_latency;  // in_hold reaches the MAC's decision this many cycles late
  bit         mac_force;         // send one byte at the next cycle whatever in_hold says
  logic [7:0] mac_hold_seen;
  real        mac_first_byte_ns [MAC_JOBS];

  // Settings for the next job, taken and cleared by mac_start.
  int         plan_length;
  int         plan_edits;
  int         plan_edit_offset [EDIT_SLOTS];
  logic [9:0] plan_edit_word [EDIT_SLOTS];
  int         plan_pause_precinct;
  real        plan_pause_ns;

  task automatic mac_init();
    mac_active = 1'b0;
    mac_job = 0;
    mac_frame = 0;
    mac_pace = PACE_NOMINAL;
    mac_start_ns = 0.0;
    mac_window_ns = 2.0 * LINE_NS;
    mac_fill_ns = LINE_NS;
    mac_pause_precinct = -1;
    mac_pause_ns = 0.0;
    mac_length = 0;
    mac_edits = 0;
    mac_sent = 0;
    mac_available = 0;
    mac_segment = -1;
    mac_backlog_max = 0;
    mac_stop_latency = STOP_LATENCY_MAX;
    mac_force = 1'b0;
    mac_hold_seen = 8'hff;
    for (int index = 0; index < MAC_JOBS; index++)
      mac_first_byte_ns[index] = -1.0;
    plan_length = 0;
    plan_edits = 0;
    plan_pause_precinct = -1;
    plan_pause_ns = 0.0;
  endtask

  // PLANNING
  task automatic plan_edit(input int offset, input logic [9:0] word);
    if (plan_edits == EDIT_SLOTS)
      bench_fail("too many edits for one frame");
    plan_edit_offset[plan_edits] = offset;
    plan_edit_word[plan_edits] = word;
    plan_edits++;
  endtask

  task automatic plan_truncate(input int length);
    plan_length = length;
  endtask

  task automatic plan_pause(input int precinct, input real pause_ns);
    plan_pause_precinct = precinct;
    plan_pause_ns = pause_ns;
  endtask

  task automatic mac_start(input int frame, input int pace, input real start_ns);
    wait (!mac_active);
    if (mac_job + 1 == MAC_JOBS)
      bench_fail("too many MAC jobs");
    mac_job++;
    mac_frame = frame;
    mac_pace = pace;
    mac_start_ns = start_ns;
    if (pace == PACE_SPREAD)
      mac_window_ns = 2.0 * LINE_NS * real'(frame_height[frame] + FRAME_GAP_LINES) / real'(frame_height[frame]);
    else
      mac_window_ns = 2.0 * LINE_NS;
    mac_fill_ns = (pace == PACE_NOMINAL || pace == PACE_PAUSE) ? LINE_NS : mac_window_ns;
    mac_length = (plan_length > 0) ? plan_length : frame_length[frame];
    mac_edits = plan_edits;
    for (int index = 0; index < plan_edits; index++) begin
      mac_edit_offset[index] = plan_edit_offset[index];
      mac_edit_word[index] = plan_edit_word[index];
    end
    mac_pause_precinct = plan_pause_precinct;
    mac_pause_ns = plan_pause_ns;
    plan_length = 0;
    plan_edits = 0;
    plan_pause_precinct = -1;
    plan_pause_ns = 0.0;
    mac_sent = 0;
    mac_available = 0;
    mac_segment = -1;
    mac_active = 1'b1;
    if (verbose)
      $display("%0.1f ns: MAC job %0d, frame %0d of %s, %0d bytes, pace %0d, from %0.1f ns", $realtime, mac_job, frame,
               frame_case[frame], mac_length, pace, start_ns);
  endtask

  task automatic mac_wait();
    wait (!mac_active);
  endtask

  // Remaining bytes of the job go out as fast as in_hold allows.
  task automatic mac_hurry();
    mac_pace = PACE_BURST;
  endtask

  // PACING
  // The EOC follows the last precinct's last byte.
  function automatic real mac_segment_ns(input int segment);
    if (segment >= frame_precincts(mac_frame))
      return mac_start_ns + real'(segment - 1) * mac_window_ns + mac_fill_ns;
    return mac_start_ns + real'(segment) * mac_window_ns;
  endfunction

  function automatic real mac_byte_time(input int offset, input int segment);
    int first;
    int size;

    if (mac_pace == PACE_BURST || segment < 0)
      return mac_start_ns;
    if (mac_pace == PACE_PAUSE && segment == mac_pause_precinct)
      return mac_segment_ns(segment) + mac_pause_ns;
    if (segment >= frame_precincts(mac_frame))
      return mac_segment_ns(segment);
    first = precinct_offset[frame_precinct[mac_frame] + segment];
    size = precinct_offset[frame_precinct[mac_frame] + segment + 1] - first;
    return mac_segment_ns(segment) + real'(offset - first) * mac_fill_ns / real'(size);
  endfunction

  // Availability only moves forward, so a held-back precinct also holds back everything after it.
  task automatic mac_advance();
    int base;

    base = frame_precinct[mac_frame];
    if (mac_pace == PACE_BURST && $realtime >= mac_start_ns)
      mac_available = mac_length;
    while (mac_available < mac_length) begin
      while (mac_segment < frame_precincts(mac_frame) && mac_available >= precinct_offset[base + mac_segment + 1])
        mac_segment++;
      if (mac_byte_time(mac_available, mac_segment) > $realtime)
        break;
      mac_available++;
    end
  endtask

  function automatic logic [9:0] mac_word(input int offset);
    logic [9:0] word;

    word = stream[frame_first[mac_frame] + offset][9:0];
    for (int index = 0; index < mac_edits; index++)
      if (mac_edit_offset[index] == offset)
        word = mac_edit_word[index];
    return word;
  endfunction

  // DRIVER
  always @(posedge in_clk) begin : mac_driver
    bit         send;
    bit         junk;
    int         backlog;
    logic [9:0] word;

    mac_hold_seen = {mac_hold_seen[6:0], in_hold === 1'b1};
    send = 1'b0;
    junk = 1'b0;
    if (mac_active) begin
      mac_advance();
      backlog = mac_available - mac_sent;
      if (backlog > mac_backlog_max)
        mac_backlog_max = backlog;
      if (mac_pace == PACE_EVEN && backlog > MAC_HOLD_BYTES)
        bench_fail($sformatf("the MAC holds %0d bytes, more than the %0d the specification allows", backlog,
                             MAC_HOLD_BYTES));
      if (mac_force || (mac_sent < mac_available && !mac_hold_seen[mac_stop_latency]))
        send = 1'b1;
    end else if (mac_force) begin
      junk = 1'b1;
    end

    // In test mode the pins carry scan data from the test sequence.
    #(MAC_DRIVE_NS);
    if (!test_mode && send) begin
      word = mac_word(mac_sent);
      in_data = word[7:0];
      in_sop = word[8];
      in_eop = word[9];
      in_valid = 1'b1;
      if (mac_sent == 0)
        mac_first_byte_ns[mac_job] = $realtime + IN_PERIOD - MAC_DRIVE_NS;
      mac_sent++;
      if (mac_sent == mac_length)
        mac_active = 1'b0;
    end else if (!test_mode && junk) begin
      in_data = 8'(random_word());
      in_sop = 1'b0;
      in_eop = 1'b0;
      in_valid = 1'b1;
    end else if (!test_mode) begin
      word = 10'(random_word());
      in_data = word[7:0];
      in_sop = word[8];
      in_eop = word[9];
      in_valid = 1'b0;
    end
    mac_force = 1'b0;
  end
