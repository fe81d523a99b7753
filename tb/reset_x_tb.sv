`timescale 1ns/1ps

module reset_x_tb;

  // TIMING
  localparam real CORE_PERIOD = 8.696;
  localparam real IN_PERIOD   = 10.0;
  localparam real VID_PERIOD  = 13.468;
  localparam real RESET_NS    = 250.0;
  localparam real SETTLE_NS   = 200.0;    // reset has reached every register by then
  localparam real WATCH_NS    = 35000.0;  // more than one video line after release

  reg        core_clk;
  reg        in_clk;
  reg        vid_refclk;
  reg        rst_core_n;
  reg        rst_in_n;
  reg        rst_vid_n;
  reg  [7:0] in_data;
  reg        in_valid;
  reg        in_sop;
  reg        in_eop;
  reg        spi_sclk;
  reg        spi_cs_n;
  reg        spi_mosi;
  reg        test_mode;
  reg        scan_en;
  wire       in_hold;
  wire       vid_clk;
  wire [19:0] vid_data;
  wire       spi_miso;
  wire       irq;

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

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    in_clk = 1'b0;
    #(3.1);
    forever #(IN_PERIOD / 2.0) in_clk = ~in_clk;
  end

  initial begin
    vid_refclk = 1'b0;
    #(5.3);
    forever #(VID_PERIOD / 2.0) vid_refclk = ~vid_refclk;
  end

  // CHECK
  // Every output is looked at whenever it changes and on every clock edge, from the settle time to the end.
  reg     watching;
  integer unknown;

  task check_outputs;
    begin
      if (watching) begin
        if (^in_hold === 1'bx)
          report("in_hold");
        if (^irq === 1'bx)
          report("irq");
        if (^spi_miso === 1'bx)
          report("spi_miso");
        if (^vid_clk === 1'bx)
          report("vid_clk");
        if (^vid_data === 1'bx)
          report("vid_data");
      end
    end
  endtask

  task report(input [8*8-1:0] name);
    begin
      unknown = unknown + 1;
      if (unknown <= 10)
        $display("unknown %0s at %0.1f ns: in_hold %b irq %b spi_miso %b vid_clk %b vid_data %b", name, $realtime,
                 in_hold, irq, spi_miso, vid_clk, vid_data);
    end
  endtask

  always @(in_hold or irq or spi_miso or vid_clk or vid_data)
    check_outputs;

  always @(posedge core_clk or posedge in_clk or posedge vid_refclk)
    check_outputs;

  // SEQUENCE
  // With +no_reset the resets are never asserted, which must fail.
  initial begin
    watching = 1'b0;
    unknown = 0;
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_vid_n = 1'b1;
    in_data = 8'h00;
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    #(0.5);
    if (!$test$plusargs("no_reset")) begin
      rst_core_n = 1'b0;
      rst_in_n = 1'b0;
      rst_vid_n = 1'b0;
    end
    #(SETTLE_NS);
    watching = 1'b1;
    check_outputs;
    #(RESET_NS - SETTLE_NS);
    rst_core_n = 1'b1;
    rst_in_n = 1'b1;
    rst_vid_n = 1'b1;
    #(WATCH_NS);

    if (unknown == 0) begin
      $display("RESET X PASS");
      $finish;
    end
    $display("RESET X FAIL: %0d unknown output values", unknown);
    $fatal(1);
  end

endmodule
