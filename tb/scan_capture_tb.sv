`timescale 1ns/1ps

// Loads random states through the chains, gives one capture edge and writes what every scan flip-flop captured.
module scan_capture_tb;

  // TEST PROTOCOL
  localparam real PERIOD = 33.333;            // 30 MHz test clock on core_clk
  localparam real DRIVE = 0.4 * PERIOD;       // inputs change 40% of the period after the edge
  localparam real STROBE = 0.6 * PERIOD;      // outputs are read 40% of the period before the next edge
  localparam real QUIET = 0.9 * PERIOD;       // every delayed copy has settled, so the phases may change
  localparam int CHAINS = 8;
  localparam int GROUPS = 3;
  localparam int CAPTURE = GROUPS;            // kind of the capture edge in the schedule
  localparam int GROUP_OF [CHAINS] = '{0, 0, 0, 1, 1, 1, 2, 2};
  localparam string GROUP_NAME = "ABC";
  localparam int MAX_LENGTH = 4096;
  localparam int PHASED_ROUNDS = 1;           // stagger rounds with the layout's phases before and after a capture

  logic        core_clk = 1'b0;
  logic [7:0]  in_data = '0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire         in_hold;
  wire         vid_clk;
  wire  [19:0] vid_data;
  wire         spi_miso;
  wire         irq;

  rotorua_vdec dut (
    .core_clk   (core_clk),
    .in_clk     (1'b0),
    .in_data    (in_data),
    .in_valid   (1'b0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_hold    (in_hold),
    .vid_refclk (1'b0),
    .vid_clk    (vid_clk),
    .vid_data   (vid_data),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .rst_core_n (rst_n),
    .rst_in_n   (rst_n),
    .rst_vid_n  (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // SCHEDULE
  // One entry per test-clock edge: the load it belongs to, the group that shifts (or CAPTURE) and the shift index.
  typedef struct {
    int load;
    int kind;
    int shift;
  } edge_t;

  edge_t schedule [$];
  bit    phased [$];
  int    length [CHAINS];
  int    rounds;
  int    first;
  int    count;
  real   layout_ns [scan_phases::MAX_PHASES];
  int    phase_count = 0;
  bit    bits [2][CHAINS][MAX_LENGTH];
  bit    unload [CHAINS][MAX_LENGTH];
  int    unloaded [CHAINS];
  int    unloading = -1;
  int    output_stream;
  string phase_table;
  string response_file;

  function automatic void stop(string message);
    $display("SCAN CAPTURE FAIL: %s", message);
    $finish;
  endfunction

  // xorshift bits for every chain of a pattern, or random filler for the last unload
  function automatic void make_bits(int load);
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = (32'h9e3779b9 * (chain + 1)) ^ (32'h85ebca6b * (first + load + 1));
      for (int shift = 0; shift < 16; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
      end
      for (int shift = 0; shift < rounds; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        bits[load % 2][chain][shift] = state[0];
      end
    end
  endfunction

  function automatic void set_phases(bit on);
    for (int index = 0; index < phase_count; index++) begin
      scan_phases::delay_ns[index] = on ? layout_ns[index] : 0.0;
    end
  endfunction

  // Inputs for the coming edge: a group's scan inputs, or scan_en low and fixed scan inputs for the capture.
  function automatic void drive(int index);
    edge_t next;
    next = schedule[index];
    if (next.shift == 0 && next.kind == 0) begin
      make_bits(next.load);
    end
    if (next.kind == CAPTURE) begin
      scan_en = 1'b0;
      in_data = '0;
    end else begin
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP_OF[chain] == next.kind) begin
          in_data[chain] = bits[next.load % 2][chain][next.shift];
        end
      end
    end
  endfunction

  // After the capture the scan output shows the last flip-flop, and each shift of the chain brings the one before it.
  function automatic void strobe(int index);
    edge_t current;
    bit done;
    current = schedule[index];
    if (current.kind == CAPTURE) begin
      unloading = current.load;
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload[chain][0] = vid_data[chain];
        unloaded[chain] = 1;
      end
      return;
    end
    if (unloading < 0) begin
      return;
    end
    done = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (GROUP_OF[chain] == current.kind && unloaded[chain] < length[chain]) begin
        unload[chain][unloaded[chain]] = vid_data[chain];
        unloaded[chain]++;
      end
      done &= unloaded[chain] == length[chain];
    end
    if (done) begin
      write_pattern(unloading);
      unloading = -1;
    end
  endfunction

  // One line per chain: loaded and captured bits, from the flip-flop at the scan input to the one at the output.
  function automatic void write_pattern(int load);
    string loaded_bits;
    string captured_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      loaded_bits = "";
      captured_bits = "";
      for (int position = 0; position < length[chain]; position++) begin
        loaded_bits = {loaded_bits, bits[load % 2][chain][rounds - 1 - position] ? "1" : "0"};
        captured_bits = {captured_bits, unload[chain][length[chain] - 1 - position] ? "1" : "0"};
      end
      $fdisplay(output_stream, "pattern %0d chain %0d %s %s", first + load, chain, loaded_bits, captured_bits);
    end
  endfunction

  initial begin
    string group;

    // PHASES
    // Read into the bench's own table. The netlist's delays stay at zero except around each capture.
    if ($value$plusargs("phases=%s", phase_table)) begin
      int stream;
      int index;
      real delay;
      stream = $fopen(phase_table, "r");
      if (stream == 0) begin
        stop($sformatf("cannot read %s", phase_table));
      end
      while ($fscanf(stream, "%d %f", index, delay) == 2) begin
        if (index < 0 || index >= scan_phases::MAX_PHASES) begin
          stop($sformatf("%s holds phase %0d, beyond the bench's %0d", phase_table, index, scan_phases::MAX_PHASES));
        end
        layout_ns[index] = delay;
        phase_count = index + 1 > phase_count ? index + 1 : phase_count;
      end
      $fclose(stream);
      $display("phases: %0d delays from %s", phase_count, phase_table);
    end else begin
      $display("phases: none, ideal clocks");
    end

    // CHAINS AND PATTERNS
    rounds = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        stop($sformatf("no usable +length%0d", chain));
      end
      if (!$value$plusargs($sformatf("group%0d=%%s", chain), group) || group.len() != 1
          || group[0] != GROUP_NAME[GROUP_OF[chain]]) begin
        stop($sformatf("chain %0d is in group %s of the report, the protocol puts it in group %c", chain, group,
                       GROUP_NAME[GROUP_OF[chain]]));
      end
      rounds = length[chain] > rounds ? length[chain] : rounds;
    end
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("patterns=%d", count) || count < 1) begin
      stop("no usable +patterns");
    end
    if (!$value$plusargs("responses=%s", response_file)) begin
      stop("no +responses file");
    end
    output_stream = $fopen(response_file, "w");
    if (output_stream == 0) begin
      stop($sformatf("cannot write %s", response_file));
    end

    // Every load but the last ends in a capture, and the last load only shifts the final response out.
    for (int load = 0; load <= count; load++) begin
      for (int shift = 0; shift < rounds; shift++) begin
        for (int kind = 0; kind < GROUPS; kind++) begin
          schedule.push_back('{load, kind, shift});
        end
      end
      if (load < count) begin
        schedule.push_back('{load, CAPTURE, 0});
      end
    end
    for (int index = 0; index < schedule.size(); index++) begin
      phased.push_back(1'b0);
    end
    for (int index = 0; index < schedule.size(); index++) begin
      if (schedule[index].kind == CAPTURE) begin
        for (int near = index - GROUPS * PHASED_ROUNDS; near <= index + GROUPS * PHASED_ROUNDS; near++) begin
          phased[near] = 1'b1;
        end
      end
    end

    // RESET IN SHIFT MODE
    // As in the shift bench, the mode pins and the reset change after time 0 so that their delayed copies see an event.
    #1.0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    #1.0;
    scan_en = 1'b1;
    repeat (8) @(posedge core_clk);
    #(DRIVE);
    rst_n = 1'b1;
    drive(0);

    // LOAD, CAPTURE AND UNLOAD
    // The layout's phases are switched on at a quiet point before the last stagger round of a load and off after the
    // first round of the unload, so that the capture edge and the edges around it see the tree's skew.
    for (int index = 0; index < schedule.size(); index++) begin
      @(posedge core_clk);
      #(DRIVE);
      if (index + 1 < schedule.size()) begin
        drive(index + 1);
      end
      #(STROBE - DRIVE);
      strobe(index);
      #(QUIET - STROBE);
      if (index + 1 < schedule.size() && phased[index + 1] != phased[index]) begin
        set_phases(phased[index + 1]);
      end
    end
    $fclose(output_stream);

    if (unloading >= 0) begin
      stop($sformatf("pattern %0d was not shifted out", unloading));
    end
    $display("%0d patterns of %0d shifts each, responses in %s", count, rounds, response_file);
    $display("SCAN CAPTURE RUN DONE");
    $finish;
  end

endmodule
