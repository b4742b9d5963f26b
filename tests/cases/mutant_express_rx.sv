module mmrx_rx_express #(
  parameter logic [3:0] CODE = 4'd8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  logic       ev_valid;
  logic       ev_express;
  logic [1:0] ev_kind;
  logic [3:0] ev_cause;

  mmrx_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_err        (rx_err),
    .rx_bytes      (rx_bytes),
    .rx_data       (rx_data),
    .tick          (tick),
    .abandon_ticks (abandon_ticks),
    .reclaim       (reclaim),
    .word_valid    (),
    .word_express  (),
    .word_count    (),
    .word_data     (),
    .ev_valid      (ev_valid),
    .ev_express    (ev_express),
    .ev_kind       (ev_kind),
    .ev_cause      (ev_cause),
    .ev_length     (),
    .ev_vl         (),
    .ev_preempted  ()
  );

  // the clock toggles at every step of the checker, and the reset is applied at the start
  logic clk_last;

  always @($global_clock) begin
    clk_last <= clk;
  end

  always @* begin
    assume (clk != clk_last);
  end

  initial begin
    assume (!rst_n);
  end

  // an express event never carries the abandon code, whatever the link does
  // code 8 is the abandon counter
  always @* begin
    assert (!(ev_express && (ev_cause == CODE)));
  end

endmodule
