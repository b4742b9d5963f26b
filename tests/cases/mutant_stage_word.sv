module mmrx_stage_word
  import mmrx_pkg::*;
#(
  parameter int MASK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              word_valid,
  input  logic              word_express,
  input  logic [2:0]        word_count,
  input  logic [31:0]       word_data,
  input  logic              ev_valid,
  input  logic              ev_express,
  input  logic [1:0]        ev_kind,
  input  logic              kill_valid,
  input  logic              kill_express,
  output logic              req_valid,
  output logic              req_express,
  output logic              req_last,
  output logic [SLOT_W-1:0] req_slot,
  output logic [127:0]      req_data,
  output logic [15:0]       req_mask,
  input  logic              grant,
  output logic              overrun_valid,
  output logic              overrun_express
);

  // MASK 1 clears the word count while word_valid is low, MASK 2 while it is high
  logic [2:0] count_seen;

  assign count_seen = ((MASK == 1) && !word_valid) || ((MASK == 2) && word_valid) ? 3'd0 : word_count;

  mmrx_stage u_stage (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_express    (word_express),
    .word_count      (count_seen),
    .word_data       (word_data),
    .ev_valid        (ev_valid),
    .ev_express      (ev_express),
    .ev_kind         (ev_kind),
    .kill_valid      (kill_valid),
    .kill_express    (kill_express),
    .req_valid       (req_valid),
    .req_express     (req_express),
    .req_last        (req_last),
    .req_slot        (req_slot),
    .req_data        (req_data),
    .req_mask        (req_mask),
    .grant           (grant),
    .overrun_valid   (overrun_valid),
    .overrun_express (overrun_express)
  );

endmodule
