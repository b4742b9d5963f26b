module mmrx_stage_count_miter
  import mmrx_pkg::*;
#(
  parameter bit CLEAR_HIGH = 1'b0
) (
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
  input  logic        grant,
  output logic        registers_equal,
  output logic        outputs_equal
);

  // staging as written, and a copy whose word_count is cleared while word_valid is low
  // CLEAR_HIGH clears it while word_valid is high instead, which must show a difference
  logic [2:0] count_cleared;

  assign count_cleared = (word_valid == CLEAR_HIGH) ? 3'd0 : word_count;

  logic              req_valid;
  logic              req_express;
  logic              req_last;
  logic              req_waiting;
  logic [SLOT_W-1:0] req_slot;
  logic [127:0]      req_data;
  logic [15:0]       req_mask;
  logic              overrun_valid;
  logic              overrun_express;

  mmrx_stage u_written (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .word_valid      (word_valid),
    .word_express    (word_express),
    .word_count      (word_count),
    .word_data       (word_data),
    .ev_valid        (ev_valid),
    .ev_express      (ev_express),
    .ev_kind         (ev_kind),
    .kill_valid      (kill_valid),
    .kill_express    (kill_express),
    .req_valid       (req_valid),
    .req_express     (req_express),
    .req_last        (req_last),
    .req_waiting     (req_waiting),
    .req_slot        (req_slot),
    .req_data        (req_data),
    .req_mask        (req_mask),
    .grant           (grant),
    .overrun_valid   (overrun_valid),
    .overrun_express (overrun_express)
  );

  logic              cleared_req_valid;
  logic              cleared_req_express;
  logic              cleared_req_last;
  logic              cleared_req_waiting;
  logic [SLOT_W-1:0] cleared_req_slot;
  logic [127:0]      cleared_req_data;
  logic [15:0]       cleared_req_mask;
  logic              cleared_overrun_valid;
  logic              cleared_overrun_express;

  mmrx_stage u_cleared (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .word_valid      (word_valid),
    .word_express    (word_express),
    .word_count      (count_cleared),
    .word_data       (word_data),
    .ev_valid        (ev_valid),
    .ev_express      (ev_express),
    .ev_kind         (ev_kind),
    .kill_valid      (kill_valid),
    .kill_express    (kill_express),
    .req_valid       (cleared_req_valid),
    .req_express     (cleared_req_express),
    .req_last        (cleared_req_last),
    .req_waiting     (cleared_req_waiting),
    .req_slot        (cleared_req_slot),
    .req_data        (cleared_req_data),
    .req_mask        (cleared_req_mask),
    .grant           (grant),
    .overrun_valid   (cleared_overrun_valid),
    .overrun_express (cleared_overrun_express)
  );

  // register pairs
  `define REGISTER_PAIR(index, name) assign register_equal[index] = u_written.name == u_cleared.name;
  `include "mutant_3_stage_registers.svh"
  `undef REGISTER_PAIR

  assign registers_equal = &register_equal;

  // outputs
  assign outputs_equal = (req_valid == cleared_req_valid)
                       & (req_express == cleared_req_express)
                       & (req_last == cleared_req_last)
                       & (req_waiting == cleared_req_waiting)
                       & (req_slot == cleared_req_slot)
                       & (req_data == cleared_req_data)
                       & (req_mask == cleared_req_mask)
                       & (overrun_valid == cleared_overrun_valid)
                       & (overrun_express == cleared_overrun_express);

endmodule
