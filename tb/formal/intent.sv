// Power and test intent of the clock gates, and the count decoder's start handshake, as assertions for the proofs.

// PRECINCT BUFFER
// A bank's cycle counter is clocked only from the bank's first write to the end of its horizontal synthesis, and a
// macro's clock leaf only on its own group's edges while scan_en is high. Each is checked as a register that holds
// its value over an edge that the gate must block.
module f_pbuf_intent #(
  parameter int GROUP = 0
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic [2:0]            shift,
  input logic [1:0]            prc_run,
  input logic [1:0]            prc_first_write,
  input logic [1:0][15:0]      prc_count,
  input logic [1:0][3:0][63:0] stage1
);

  logic                  armed;
  logic [1:0]            count_idle;
  logic [1:0][15:0]      count_before;
  logic                  macro_quiet;
  logic [1:0][3:0][63:0] captured_before;

  always @(posedge clk) begin
    armed           <= rst_n;
    count_idle      <= ~(prc_run | prc_first_write) & {2{~shift[GROUP]}};
    count_before    <= prc_count;
    macro_quiet     <= scan_en & ~shift[GROUP];
    captured_before <= stage1;

    if (armed && rst_n) begin
      for (int b = 0; b < 2; b++)
        if (count_idle[b])
          assert (prc_count[b] == count_before[b]);
      if (macro_quiet)
        assert (stage1 == captured_before);
    end
  end

endmodule

bind precinct_buf f_pbuf_intent #(.GROUP(GROUP)) u_intent (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .shift           (shift),
  .prc_run         (prc_run),
  .prc_first_write (prc_first_write),
  .prc_count       (prc_count),
  .stage1          (stage1)
);

// COUNT DECODER
// The parser sends dat_start only after cnt_done, when the decoder waits in WAIT with no count RAM access left, so
// the decoder always takes it at once and dat_pending is never set.
// Once every count word of a packet has been read and taken, the decoder leaves DATA for IDLE on the next edge, where
// its control clock gate closes. A decoder left in DATA shows the same ports and takes the next packet alike, so only
// the clock that runs on until then tells the two apart.
module f_bpc_intent (
  input logic       clk,
  input logic       rst_n,
  input logic       dat_pending,
  input logic       restart,
  input logic       data,
  input logic       idle,
  input logic [5:0] read_word,
  input logic [5:0] count_words,
  input logic [2:0] credit
);

  logic all_taken;

  always @(posedge clk) begin
    all_taken <= rst_n && !restart && data && (read_word == count_words) && (credit == 3'd0);

    if (rst_n) begin
      assert (!dat_pending);
      if (all_taken)
        assert (idle);
    end
  end

endmodule

bind bpc_decoder f_bpc_intent u_intent (
  .clk         (clk),
  .rst_n       (rst_n),
  .dat_pending (dat_pending),
  .restart     (restart),
  .data        (state == DATA),
  .idle        (state == IDLE),
  .read_word   (read_word),
  .count_words (count_words),
  .credit      (credit)
);

// EVENT COUNTER
// Each edge adds the cycle's events and stops at 0xFFFF, and a clear keeps the events of its own cycle. The bench
// would need 256 frames to reach bit 8 of FRAMES, so the adder is proved here.
module f_counter_intent (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic [1:0]  events,
  input logic [15:0] count
);

  logic        armed;
  logic [15:0] expected;

  always @(posedge clk) begin
    armed <= rst_n;
    if (clear)
      expected <= {14'd0, events};
    else if ({1'b0, count} + {15'd0, events} > 17'h0ffff)
      expected <= 16'hffff;
    else
      expected <= count + {14'd0, events};

    if (armed && rst_n)
      assert (count == expected);
  end

endmodule

bind counter16 f_counter_intent u_intent (
  .clk    (clk),
  .rst_n  (rst_n),
  .clear  (clear),
  .events (events),
  .count  (count)
);
