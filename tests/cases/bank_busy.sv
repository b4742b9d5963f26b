module mmrx_bank_busy #(
  parameter integer PACE = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       word_valid,
  input  logic [7:0]       word_express,
  input  logic [7:0][2:0]  word_count,
  input  logic [7:0][31:0] word_data,
  input  logic [7:0]       ev_valid,
  input  logic [7:0]       ev_express,
  input  logic [7:0][1:0]  ev_kind,

  input  logic [7:0]       kill_valid,
  input  logic [7:0]       kill_express,
  input  logic             ovf_wr_valid,
  input  logic [15:0][6:0] ctx_cur_seg,
  input  logic [6:0]       free_head,

  output logic [7:0][12:0] broken,
  output logic [7:0]       overrun,
  output logic [7:0]       lost_at_start,
  output logic [7:0]       lost_at_drop,
  output logic [7:0]       holding,
  output logic [7:0]       local_broken,
  output logic [1:0]       arbiter_broken,
  output logic [7:0]       bank1_live
);

  mmrx_staging_split #(
    .PACE (PACE)
  ) u_split (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_express   (word_express),
    .word_count     (word_count),
    .word_data      (word_data),
    .ev_valid       (ev_valid),
    .ev_express     (ev_express),
    .ev_kind        (ev_kind),
    .kill_valid     (kill_valid),
    .kill_express   (kill_express),
    .ovf_wr_valid   (ovf_wr_valid),
    .ctx_cur_seg    (ctx_cur_seg),
    .free_head      (free_head),
    .probe_valid    ('0),
    .probe_express  ('0),
    .probe_count    ('0),
    .broken         (broken),
    .overrun        (overrun),
    .lost_at_start  (lost_at_start),
    .lost_at_drop   (lost_at_drop),
    .lemma_broken   (),
    .exposed        (),
    .holding        (holding),
    .local_broken   (local_broken),
    .arbiter_broken (arbiter_broken)
  );

  // live requests for bank 1 as the write path sees them
  assign bank1_live = u_split.u_wrpath.bank1_live;

endmodule
