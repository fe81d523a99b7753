`timescale 1ns/1ps

module rotorua_vdec_tb;

  // TIMING
  localparam real IN_PERIOD    = 10.0;
  localparam real VID_PERIOD   = 13.468;
  localparam real LINE_NS      = 2200.0 * VID_PERIOD;
  localparam real TEST_PERIOD  = 33.333;
  localparam real RESET_MIN_NS = 250.0;
  localparam real MAC_DRIVE_NS = 2.0;   // inside the 1.0 to 4.5 ns window after in_clk rises

  real   core_period;
  real   core_half;
  string test_name;
  int    seed;
  bit    checks_armed;  // pin checks that apply once reset has acted
  bit    chaos;         // resets at random points, so SPI data bits are not judged
  real   watchdog_ns;   // the run fails if it is still going at this time
  bit    verbose;       // +verbose traces frames sent and seen

  // PINS
  logic        core_clk;
  logic        in_clk;
  logic        vid_refclk;
  logic [7:0]  in_data;
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  wire         in_hold;
  wire         vid_clk;
  wire  [19:0] vid_data;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        rst_core_n;
  logic        rst_in_n;
  logic        rst_vid_n;
  logic        test_mode;
  logic        scan_en;

  rotorua_vdec dut (
    .core_clk   (core_clk),
    .in_clk     (in_clk),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_hold    (in_hold),
    .vid_refclk (vid_refclk),
    .vid_clk    (vid_clk),
    .vid_data   (vid_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .rst_core_n (rst_core_n),
    .rst_in_n   (rst_in_n),
    .rst_vid_n  (rst_vid_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // RESULT
  // The simulator ends the run at the end of the time step, so the caller is held here until then.
  bit failed;

  task automatic bench_fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      $display("BENCH FAIL");
      $finish;
    end
    forever
      #(1.0);
  endtask

  task automatic bench_pass();
    if (failed)
      forever
        #(1.0);
    $display("BENCH PASS");
    $finish;
  endtask

  // RANDOM NUMBERS
  // Own generator, so that a run repeats from its seed whatever the simulator does with $urandom.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic real random_time(input real low, input real high);
    return low + (high - low) * real'(random_word() % 10000) / 10000.0;
  endfunction

  `include "rotorua_vdec_tb_cases.svh"
  `include "rotorua_vdec_tb_mac.svh"
  `include "rotorua_vdec_tb_spi.svh"
  `include "rotorua_vdec_tb_video.svh"
  `include "rotorua_vdec_tb_tests.svh"

  // CLOCKS
  task automatic run_core_clock(input real phase);
    #(phase);
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  endtask

  // While in_clock_held is set the clock stays low, and in_clock_pulse gives it single edges.
  bit in_clock_held;

  task automatic run_in_clock(input real phase);
    #(phase);
    forever begin
      #(IN_PERIOD / 2.0);
      if (!in_clock_held)
        in_clk = ~in_clk;
    end
  endtask

  task automatic in_clock_hold();
    if (in_clk)
      @(negedge in_clk);
    in_clock_held = 1'b1;
    #(IN_PERIOD);
  endtask

  task automatic in_clock_pulse();
    in_clk = 1'b1;
    #(IN_PERIOD / 2.0);
    in_clk = 1'b0;
    #(IN_PERIOD / 2.0);
  endtask

  task automatic run_vid_clock(input real phase);
    #(phase);
    forever begin
      #(VID_PERIOD / 2.0);
      vid_refclk = ~vid_refclk;
    end
  endtask

  task automatic run_watchdog();
    while ($realtime < watchdog_ns)
      #(LINE_NS);
    bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  endtask

  // PIN CHECKS
  bit reset_in_before;
  bit reset_core_before;
  int spi_idle_cycles;
  bit spi_quiet;  // spi_miso must stay 0, as in a transfer that was running when rst_core_n ended

  always @(posedge in_clk) begin
    if (checks_armed && !test_mode) begin
      if ((reset_in_before || !rst_in_n || !rst_core_n) && in_hold !== 1'b1)
        bench_fail("in_hold is low while the ingress or core domain is in reset");
    end
    reset_in_before = !rst_in_n || !rst_core_n;
  end

  always @(posedge core_clk) begin
    if (checks_armed && !test_mode) begin
      if (reset_core_before && irq !== 1'b0)
        bench_fail("irq is high while the core domain is in reset");
      if (spi_idle_cycles >= 8 && spi_miso !== 1'b0)
        bench_fail("spi_miso is not 0 while spi_cs_n is high");
      if (spi_quiet && spi_miso !== 1'b0)
        bench_fail("spi_miso is not 0 in a transfer that was running when rst_core_n ended");
    end
    reset_core_before = !rst_core_n;
    spi_idle_cycles = spi_cs_n ? spi_idle_cycles + 1 : 0;
  end

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.696;
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545f491 ^ (unsigned'(seed) * 32'h9e3779b9);
    if (random_state == 0)
      random_state = 1;
    core_half = core_period / 2.0;
    failed = 1'b0;
    checks_armed = 1'b0;
    chaos = 1'b0;
    reset_in_before = 1'b0;
    reset_core_before = 1'b0;
    spi_idle_cycles = 0;
    spi_busy = 1'b0;
    spi_level_ns = 0.0;
    spi_lead_ns = 0.0;
    spi_release_bit = -1;
    spi_quiet = 1'b0;
    in_clock_held = 1'b0;
    traffic_done = 1'b0;
    next_frame_ns = 0.0;
    cases_init();
    mac_init();
    video_init();

    core_clk   = 1'b0;
    in_clk     = 1'b0;
    vid_refclk = 1'b0;
    rst_core_n = 1'b1;
    rst_in_n   = 1'b1;
    rst_vid_n  = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    spi_sclk   = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    in_valid   = 1'b0;
    in_sop     = 1'b0;
    in_eop     = 1'b0;
    in_data    = 8'h00;

    watchdog_ns = test_limit_ns(test_name);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    fork
      run_core_clock(random_time(0.0, core_period));
      run_in_clock(random_time(0.0, IN_PERIOD));
      run_vid_clock(random_time(0.0, VID_PERIOD));
      run_watchdog();
    join_none

    run_test(test_name);
  end

endmodule
