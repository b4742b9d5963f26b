module mmrx_rx_lost_reset_check #(
  parameter bit STRICT = 1'b0,
  parameter bit INVARIANT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic [1:0]  rx_bytes,
  input  logic [31:0] rx_data,
  input  logic        tick,
  input  logic [7:0]  abandon_ticks,
  input  logic        reclaim
);

  logic registers_equal;
  logic in_valid;
  logic eop_equal;
  logic word_valid;
  logic count_equal;
  logic outputs_equal;

  mmrx_rx_lost_reset_miter u_miter (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_ready      (core_ready),
    .rx_valid        (rx_valid),
    .rx_sop          (rx_sop),
    .rx_eop          (rx_eop),
    .rx_err          (rx_err),
    .rx_bytes        (rx_bytes),
    .rx_data         (rx_data),
    .tick            (tick),
    .abandon_ticks   (abandon_ticks),
    .reclaim         (reclaim),
    .registers_equal (registers_equal),
    .in_valid        (in_valid),
    .eop_equal       (eop_equal),
    .word_valid      (word_valid),
    .count_equal     (count_equal),
    .outputs_equal   (outputs_equal)
  );

  // the clock toggles at every step of the checker
  logic clk_last;
  logic first = 1'b1;

  always @($global_clock) begin
    clk_last <= clk;
    first <= 1'b0;
  end

  always @* begin
    assume (clk != clk_last);
  end

  // both copies start from one state, in which in_eop may differ while in_valid is low
  // the reset is free, so it may be low at the start or fall in any later cycle
  always @* begin
    if (first) begin
      assume (registers_equal);
      if (in_valid) begin
        assume (eop_equal);
      end
    end
  end

  // every register pair but in_eop equal, in_eop equal while in_valid is high
  // INVARIANT 0 leaves only the outputs to compare, for a case that must show a difference there
  always @* begin
    if (INVARIANT) begin
      assert (registers_equal);
      if (in_valid) begin
        assert (eop_equal);
      end
    end
  end

  // outputs equal, word_count while word_valid is high
  // STRICT compares word_count in every cycle, which must fail
  always @* begin
    assert (outputs_equal);
    if (word_valid || STRICT) begin
      assert (count_equal);
    end
  end

endmodule
