module mmrx_stage_count_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_express,
  input  logic [2:0]  word_count,
  input  logic [31:0] word_data,
  input  logic        ev_valid,
  input  logic        ev_express,
  input  logic [1:0]  ev_kind,
  input  logic        kill_valid,
  input  logic        kill_express,
  input  logic        grant
);

  logic registers_equal;
  logic outputs_equal;

  mmrx_stage_count_miter u_miter (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_valid      (word_valid),
    .word_express    (word_express),
    .word_count      (word_count),
    .word_data       (word_data),
    .ev_valid        (ev_valid),
    .ev_express      (ev_express),
    .ev_kind         (ev_kind),
    .kill_valid      (kill_valid),
    .kill_express    (kill_express),
    .grant           (grant),
    .registers_equal (registers_equal),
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

  // both copies start from one state, and the reset is free
  always @* begin
    if (first) begin
      assume (registers_equal);
    end
  end

  always @* begin
    assert (registers_equal);
    assert (outputs_equal);
  end

endmodule
