  // SPI MASTER
  // Mode 0, MSB first, spi_sclk just below core_clk / 8.
  localparam int REG_ID           = 'h00;
  localparam int REG_CTRL         = 'h01;
  localparam int REG_STATUS       = 'h02;
  localparam int REG_UNDERFLOWS   = 'h03;
  localparam int REG_ERRORS       = 'h04;
  localparam int REG_FRAMES       = 'h05;
  localparam int REG_LEVEL        = 'h06;
  localparam int REG_PRC_CYCLES   = 'h07;
  localparam int REG_SYNTH_CYCLES = 'h08;
  localparam logic [15:0] ID_VALUE = 16'h5844;

  bit  spi_busy;
  real spi_level_ns;     // length of each spi_sclk level, spi_half_ns() when 0
  real spi_lead_ns;      // spi_miso is sampled this long before each rising edge
  int  spi_release_bit;  // rst_core_n rises in the low level before this bit's rising edge, -1 for none

  function automatic real spi_half_ns();
    return 4.0 * core_period + 0.1;
  endfunction

  task automatic spi_transfer(input bit read, input int address, input logic [15:0] write_data,
                              output logic [15:0] read_data);
    logic [23:0] frame;
    real         half;

    wait (!spi_busy);
    spi_busy = 1'b1;
    half = (spi_level_ns > 0.0) ? spi_level_ns : spi_half_ns();
    // A level of a whole number of core cycles keeps its phase to the core clock, so each transfer draws a new one.
    if (spi_level_ns > 0.0)
      #(random_time(0.0, core_period));
    frame = {read, 7'(address), read ? 16'h0000 : write_data};
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    spi_mosi = frame[23];
    for (int index = 23; index >= 0; index--) begin
      if (23 - index == spi_release_bit) begin
        #(half / 2.0);
        rst_core_n = 1'b1;
        #(half / 2.0 - spi_lead_ns);
      end else begin
        #(half - spi_lead_ns);
      end
      if (read && index < 16)
        read_data[index] = spi_miso;
      else if (checks_armed && !chaos && spi_miso !== 1'b0)
        bench_fail($sformatf("spi_miso is 1 outside the data bits of a read (address %02h, bit %0d)", address,
                             index));
      if (spi_lead_ns > 0.0)
        #(spi_lead_ns);
      spi_sclk = 1'b1;
      #(half);
      spi_sclk = 1'b0;
      if (index > 0)
        spi_mosi = frame[index - 1];
    end
    #(half);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4.0 * half);
    spi_busy = 1'b0;
  endtask

  task automatic register_read(input int address, output logic [15:0] value);
    spi_transfer(1'b1, address, 16'h0000, value);
  endtask

  task automatic register_write(input int address, input logic [15:0] value);
    logic [15:0] unused;

    spi_transfer(1'b0, address, value, unused);
  endtask

  task automatic register_expect(input int address, input logic [15:0] expected, input logic [15:0] mask,
                                 input string what);
    logic [15:0] value;

    register_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("register %02h reads %04h, expected %04h under mask %04h (%s)", address, value, expected,
                           mask, what));
  endtask

  task automatic register_value(input int address, output int value);
    logic [15:0] word;

    register_read(address, word);
    value = int'(word);
  endtask
