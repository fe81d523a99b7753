`timescale 1ns/1ps

// CLOCK AND DATA PHASES
// Delays of the layout's clock tree and of the paths into the scan inputs, one per netlist pin, from a table read at
// time 0.
package scan_phases;
  localparam int MAX_PHASES = 65536;
  real delay_ns [MAX_PHASES];
  int  loaded = 0;
endpackage

module scan_shift_tb;

  // TEST PROTOCOL
  localparam real PERIOD = 33.333;            // 30 MHz test clock on core_clk
  localparam real DRIVE = 0.4 * PERIOD;       // inputs change 40% of the period after the edge
  localparam real STROBE = 0.6 * PERIOD;      // outputs are read 40% of the period before the next edge
  localparam int CHAINS = 8;
  localparam int GROUPS = 3;
  localparam int GROUP_OF [CHAINS] = '{0, 0, 0, 1, 1, 1, 2, 2};
  localparam string GROUP_NAME = "ABC";
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 256;                 // pattern bits that pass through every flip-flop of a chain
  localparam int MIN_COMPARED = 64;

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

  // CHAINS FROM THE SCAN REPORT
  int    length [CHAINS];
  int    shifts [CHAINS];
  int    failures = 0;
  bit    pattern [CHAINS][MAX_LENGTH + EXTRA];
  bit    response [CHAINS][MAX_LENGTH + EXTRA];
  logic  last_out [CHAINS];
  string activity;
  string phase_table;
  bit    flush;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL: %s", message);
    end
  endfunction

  // Next pattern bit on the scan inputs of the chains that shift on the coming edge. A chain whose compared bits are all
  // in takes random bits until the longest chain is done, so that every chain carries data through the activity window.
  function automatic void drive(int group);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (GROUP_OF[chain] == group) begin
        in_data[chain] = shifts[chain] < length[chain] + EXTRA ? pattern[chain][shifts[chain]] : 1'($urandom);
      end
    end
  endfunction

  initial begin
    int cycles;
    int window_start;
    real window_from_ns;
    bit [31:0] state;
    string group;

    // PHASES
    if ($value$plusargs("phases=%s", phase_table)) begin
      int stream;
      int index;
      real delay;
      stream = $fopen(phase_table, "r");
      if (stream == 0) begin
        $display("SCAN SHIFT FAIL: cannot read %s", phase_table);
        $finish;
      end
      while ($fscanf(stream, "%d %f", index, delay) == 2) begin
        if (index < 0 || index >= scan_phases::MAX_PHASES) begin
          $display("SCAN SHIFT FAIL: %s holds phase %0d, beyond the bench's %0d", phase_table, index,
                   scan_phases::MAX_PHASES);
          $finish;
        end
        scan_phases::delay_ns[index] = delay;
        scan_phases::loaded++;
      end
      $fclose(stream);
      $display("phases: %0d delays from %s", scan_phases::loaded, phase_table);
    end

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: no usable +length%0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("group%0d=%%s", chain), group) || group.len() != 1
          || group[0] != GROUP_NAME[GROUP_OF[chain]]) begin
        fail($sformatf("chain %0d is in group %s of the report, the protocol puts it in group %c", chain, group,
                       GROUP_NAME[GROUP_OF[chain]]));
      end

      // xorshift pattern, a different one for every chain, or the flush pattern 0011 repeated
      flush = $test$plusargs("flush");
      state = 32'h9e3779b9 * (chain + 1);
      for (int bit_index = 0; bit_index < length[chain] + EXTRA; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][bit_index] = flush ? bit_index % 4 >= 2 : state[0];
      end
      cycles = (GROUPS * (length[chain] + EXTRA) > cycles) ? GROUPS * (length[chain] + EXTRA) : cycles;
    end

    // RESET IN SHIFT MODE
    // The mode pins and the reset change after time 0, because a delayed copy of a net only follows its events and a
    // value that settles at time 0 raises none. With scan_en high from reset on, scan_stagger enables group A on the
    // first edge after the reset is released.
    #1.0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    #1.0;
    scan_en = 1'b1;
    repeat (8) @(posedge core_clk);
    #(DRIVE);
    rst_n = 1'b1;
    drive(0);

    // ACTIVITY WINDOW
    // The last EXTRA shifts of the longest chain, when no chain holds a flip-flop's reset value any more. It opens at
    // the strobe of the edge before its first and closes with the run, at the strobe of the last edge.
    window_start = cycles - GROUPS * EXTRA;

    // STAGGERED SHIFT
    // The bit for edge k + 1 is driven 40% of the period after edge k, ahead of the strobe of edge k.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      int shift_group;

      if (edge_index == window_start && $value$plusargs("activity=%s", activity)) begin
        $dumpfile(activity);
        $dumpvars(0, dut);
        window_from_ns = $realtime;
      end
      shift_group = edge_index % GROUPS;
      @(posedge core_clk);
      #(DRIVE);
      drive((edge_index + 1) % GROUPS);
      #(STROBE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (GROUP_OF[chain] == shift_group) begin
          if (shifts[chain] < length[chain] + EXTRA) begin
            response[chain][shifts[chain]] = vid_data[chain];
            shifts[chain]++;
          end
        end else if (edge_index > 0 && vid_data[chain] !== last_out[chain]) begin
          fail($sformatf("chain %0d (group %c) moved on edge %0d, an edge of group %c", chain,
                         GROUP_NAME[GROUP_OF[chain]], edge_index, GROUP_NAME[shift_group]));
        end
        last_out[chain] = vid_data[chain];
      end
    end

    // CHECK
    // After shift j the scan output holds pattern bit j - length + 1. The delay at which the whole response matches
    // the pattern is the measured length. The flush pattern repeats every four bits, so it cannot measure a length
    // and is only compared at the report's.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int shifted;
      int measured;
      int mismatches;

      shifted = length[chain] + EXTRA;
      measured = 0;
      for (int delay = 1; delay <= shifted - MIN_COMPARED && measured == 0 && !flush; delay++) begin
        bit match;
        match = 1'b1;
        for (int shift = delay - 1; shift < shifted && match; shift++) begin
          match = (response[chain][shift] == pattern[chain][shift - delay + 1]);
        end
        if (match) begin
          measured = delay;
        end
      end

      mismatches = 0;
      for (int shift = length[chain] - 1; shift < shifted; shift++) begin
        if (response[chain][shift] != pattern[chain][shift - length[chain] + 1]) begin
          mismatches++;
        end
      end

      $display("chain %0d group %c: length %0d in the report, %s measured, %0d of %0d pattern bits wrong", chain,
               GROUP_NAME[GROUP_OF[chain]], length[chain], flush ? "flush, not" : measured > 0 ?
               $sformatf("%0d", measured) : "none", mismatches, EXTRA + 1);
      if ((measured != length[chain] && !flush) || mismatches > 0) begin
        fail($sformatf("chain %0d does not deliver the pattern after %0d shifts", chain, length[chain]));
      end
    end

    if (activity != "") begin
      $display("activity in %s from %0.3f to %0.3f ns, %0d test-clock edges of %0.3f ns", activity, window_from_ns,
               $realtime, cycles - window_start, ($realtime - window_from_ns) / (cycles - window_start));
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
