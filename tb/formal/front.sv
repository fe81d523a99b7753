// Parser and count decoder joined as in vdec_core, with the rest of the core as free inputs.
module f_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  shift,
  input  logic        rd_valid,
  input  logic [9:0]  rd_data,
  input  logic        enable,
  input  logic        flush,
  input  logic        cw_ready,
  input  logic        dat_ready,
  input  logic        dat_done,
  input  logic        dat_error,
  input  logic        prc_grant,
  output logic        rd_ready
);

  logic        pkt_start;
  logic [4:0]  pkt_index;
  logic        pkt_pred;
  logic        prc_first;
  logic        cnt_valid;
  logic [7:0]  cnt_byte;
  logic        cnt_last;
  logic        cnt_ready;
  logic        cnt_done;
  logic        cnt_error;
  logic        dat_start;
  logic        frame_drop;

  hdr_parser #(
    .GROUP (0)
  ) u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shift         (shift),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready),
    .enable        (enable),
    .flush         (flush),
    .pkt_start     (pkt_start),
    .pkt_index     (pkt_index),
    .pkt_pred      (pkt_pred),
    .prc_first     (prc_first),
    .prc_q         (),
    .prc_r         (),
    .qtype         (),
    .cnt_valid     (cnt_valid),
    .cnt_byte      (cnt_byte),
    .cnt_last      (cnt_last),
    .cnt_ready     (cnt_ready),
    .cnt_done      (cnt_done),
    .cnt_error     (cnt_error),
    .dat_start     (dat_start),
    .dat_none      (),
    .dat_valid     (),
    .dat_byte      (),
    .dat_last      (),
    .dat_ready     (dat_ready),
    .dat_done      (dat_done),
    .dat_error     (dat_error),
    .prc_req       (),
    .prc_num       (),
    .prc_grant     (prc_grant),
    .prc_fill_done (),
    .frame_start   (),
    .frame_height  (),
    .frame_end     (),
    .frame_drop    (frame_drop),
    .stream_errors (),
    .frame_done    ()
  );

  bpc_decoder #(
    .GROUP (1)
  ) u_bpc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift      (shift),
    .pkt_start  (pkt_start),
    .pkt_index  (pkt_index),
    .pkt_pred   (pkt_pred),
    .prc_first  (prc_first),
    .cnt_valid  (cnt_valid),
    .cnt_byte   (cnt_byte),
    .cnt_last   (cnt_last),
    .cnt_ready  (cnt_ready),
    .cnt_done   (cnt_done),
    .cnt_error  (cnt_error),
    .dat_start  (dat_start),
    .cw_valid   (),
    .cw_counts  (),
    .cw_ready   (cw_ready),
    .frame_drop (frame_drop)
  );

endmodule
