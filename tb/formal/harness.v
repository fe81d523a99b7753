// Proof harnesses: one clock that toggles every step, and inputs that change only as the clock falls.

// PRECINCT BUFFER
module f_pbuf_top;

  localparam integer WIDTH = 1 + 1 + 3 + 1 + 10 + 1 + 1 + 1 + 1 + 4 + 36 + 256 + 1 + 1 + 9 + 4 + 4 + 36 + 256 + 10
                             + 1 + 2 + 9 + 1 + 1 + 1;

  (* anyseq *) wire [WIDTH-1:0] fresh;
  reg [WIDTH-1:0] held;
  reg             clk = 1'b0;
  reg             first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
    if (clk)
      held <= fresh;
  end

  wire         rst_n;
  wire         scan_en;
  wire [2:0]   shift;
  wire         prc_req;
  wire [9:0]   prc_num;
  wire         prc_fill_done;
  wire         frame_end;
  wire         frame_drop;
  wire         drop_all;
  wire [3:0]   wr_en;
  wire [35:0]  wr_row;
  wire [255:0] wr_data;
  wire         lift_h_done;
  wire         lift_v_done;
  wire [8:0]   lift_vcol;
  wire [3:0]   lr_en;
  wire [3:0]   lr_we;
  wire [35:0]  lr_row;
  wire [255:0] lr_wdata;
  wire [9:0]   fmt_prc;
  wire         fmt_rd_en;
  wire [1:0]   fmt_rd_macro;
  wire [8:0]   fmt_rd_row;
  wire         fmt_line_done;
  wire         clr_prc_cycles;
  wire         clr_synth_cycles;

  assign {rst_n, scan_en, shift, prc_req, prc_num, prc_fill_done, frame_end, frame_drop, drop_all, wr_en, wr_row,
          wr_data, lift_h_done, lift_v_done, lift_vcol, lr_en, lr_we, lr_row, lr_wdata, fmt_prc, fmt_rd_en, fmt_rd_macro,
          fmt_rd_row, fmt_line_done, clr_prc_cycles, clr_synth_cycles} = held;

  // Reset is asserted in the first steps, so that every register starts from its reset value.
  always @*
    if (first)
      assume (!rst_n);

  precinct_buf u_pbuf (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .shift            (shift),
    .prc_req          (prc_req),
    .prc_num          (prc_num),
    .prc_grant        (),
    .prc_fill_done    (prc_fill_done),
    .frame_end        (frame_end),
    .frame_drop       (frame_drop),
    .drop_all         (drop_all),
    .wr_en            (wr_en),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .lift_go          (),
    .lift_first       (),
    .lift_endpass     (),
    .lift_abort       (),
    .lift_h_done      (lift_h_done),
    .lift_v_done      (lift_v_done),
    .lift_vcol        (lift_vcol),
    .lr_en            (lr_en),
    .lr_we            (lr_we),
    .lr_row           (lr_row),
    .lr_wdata         (lr_wdata),
    .lr_rdata         (),
    .slot_phase       (),
    .fmt_prc          (fmt_prc),
    .fmt_ready        (),
    .fmt_vcol         (),
    .fmt_rd_en        (fmt_rd_en),
    .fmt_rd_macro     (fmt_rd_macro),
    .fmt_rd_row       (fmt_rd_row),
    .fmt_rdata        (),
    .fmt_line_done    (fmt_line_done),
    .bank_busy        (),
    .prc_cycles_max   (),
    .synth_cycles_max (),
    .clr_prc_cycles   (clr_prc_cycles),
    .clr_synth_cycles (clr_synth_cycles)
  );

endmodule

// PARSER AND COUNT DECODER
// Functional mode: scan_en and the shift enables are low.
module f_front_top;

  localparam integer WIDTH = 1 + 1 + 10 + 1 + 1 + 1 + 1 + 1 + 1 + 1;

  (* anyseq *) wire [WIDTH-1:0] fresh;
  reg [WIDTH-1:0] held;
  reg             clk = 1'b0;
  reg             first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
    if (clk)
      held <= fresh;
  end

  wire       rst_n;
  wire       rd_valid;
  wire [9:0] rd_data;
  wire       enable;
  wire       flush;
  wire       cw_ready;
  wire       dat_ready;
  wire       dat_done;
  wire       dat_error;
  wire       prc_grant;

  assign {rst_n, rd_valid, rd_data, enable, flush, cw_ready, dat_ready, dat_done, dat_error, prc_grant} = held;

  always @*
    if (first)
      assume (!rst_n);

  f_front u_front (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .shift     (3'b000),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .enable    (enable),
    .flush     (flush),
    .cw_ready  (cw_ready),
    .dat_ready (dat_ready),
    .dat_done  (dat_done),
    .dat_error (dat_error),
    .prc_grant (prc_grant),
    .rd_ready  ()
  );

endmodule

// EVENT COUNTER
module f_counter_top;

  (* anyseq *) wire [3:0] fresh;
  reg [3:0] held;
  reg       clk = 1'b0;
  reg       first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
    if (clk)
      held <= fresh;
  end

  wire        rst_n;
  wire        clear;
  wire [1:0]  events;
  wire [15:0] count;

  assign {rst_n, clear, events} = held;

  always @*
    if (first)
      assume (!rst_n);

  counter16 u_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .events (events),
    .count  (count)
  );

endmodule
