module mmrx_rx_lost_reset_miter
  import mmrx_pkg::*;
#(
  parameter bit HOLD = 1'b0,
  parameter bit LATE = 1'b0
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
  input  logic        reclaim,
  output logic        registers_equal,
  output logic        in_valid,
  output logic        eop_equal,
  output logic        word_valid,
  output logic        count_equal,
  output logic        outputs_equal
);

  // receiver as written
  logic             word_express;
  logic [2:0]       word_count;
  logic [31:0]      word_data;
  logic             ev_valid;
  logic             ev_express;
  logic [1:0]       ev_kind;
  logic [3:0]       ev_cause;
  logic [LEN_W-1:0] ev_length;
  logic [VL_W-1:0]  ev_vl;
  logic             ev_preempted;

  mmrx_rx u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .word_valid    (word_valid),
    .word_express  (word_express),
    .word_count    (word_count),
    .word_data     (word_data),
    .ev_valid      (ev_valid),
    .ev_express    (ev_express),
    .ev_kind       (ev_kind),
    .ev_cause      (ev_cause),
    .ev_length     (ev_length),
    .ev_vl         (ev_vl),
    .ev_preempted  (ev_preempted)
  );

  // receiver with mutant 3
  logic             mutant_word_valid;
  logic             mutant_word_express;
  logic [2:0]       mutant_word_count;
  logic [31:0]      mutant_word_data;
  logic             mutant_ev_valid;
  logic             mutant_ev_express;
  logic [1:0]       mutant_ev_kind;
  logic [3:0]       mutant_ev_cause;
  logic [LEN_W-1:0] mutant_ev_length;
  logic [VL_W-1:0]  mutant_ev_vl;
  logic             mutant_ev_preempted;

  mmrx_rx_lost_reset #(
    .HOLD (HOLD),
    .LATE (LATE)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .word_valid    (mutant_word_valid),
    .word_express  (mutant_word_express),
    .word_count    (mutant_word_count),
    .word_data     (mutant_word_data),
    .ev_valid      (mutant_ev_valid),
    .ev_express    (mutant_ev_express),
    .ev_kind       (mutant_ev_kind),
    .ev_cause      (mutant_ev_cause),
    .ev_length     (mutant_ev_length),
    .ev_vl         (mutant_ev_vl),
    .ev_preempted  (mutant_ev_preempted)
  );

  // register pairs
  `define REGISTER_PAIR(index, name) assign register_equal[index] = u_original.name == u_mutant.name;
  `include "mutant_3_rx_registers.svh"
  `undef REGISTER_PAIR

  assign registers_equal = &register_equal;
  assign in_valid = u_original.in_valid;
  assign eop_equal = u_original.in_eop == u_mutant.in_eop;

  // outputs
  assign count_equal = word_count == mutant_word_count;
  assign outputs_equal = (word_valid == mutant_word_valid)
                       & (word_express == mutant_word_express)
                       & (word_data == mutant_word_data)
                       & (ev_valid == mutant_ev_valid)
                       & (ev_express == mutant_ev_express)
                       & (ev_kind == mutant_ev_kind)
                       & (ev_cause == mutant_ev_cause)
                       & (ev_length == mutant_ev_length)
                       & (ev_vl == mutant_ev_vl)
                       & (ev_preempted == mutant_ev_preempted);

endmodule
