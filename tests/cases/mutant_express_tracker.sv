module mmrx_tracker_express #(
  parameter bit INPUT_RULE = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_ready,
  input  logic [7:0]   ev_valid,
  input  logic [7:0]   ev_express,
  input  logic [15:0]  ev_kind,
  input  logic [31:0]  ev_cause,
  input  logic [87:0]  ev_length,
  input  logic [127:0] ev_vl,
  input  logic [7:0]   ev_preempted,
  input  logic [7:0]   overrun_valid,
  input  logic [7:0]   overrun_express,
  input  logic [6:0]   reclaim_level,
  input  logic [1:0]   gnt_valid,
  input  logic [7:0]   gnt_ctx,
  input  logic [13:0]  gnt_slot,
  input  logic [1:0]   gnt_last,
  input  logic         nobuf_valid,
  input  logic [3:0]   nobuf_ctx,
  input  logic         pol_req_ready,
  input  logic         pol_done_valid,
  input  logic [3:0]   pol_done_ctx,
  input  logic         pol_done_accept,
  input  logic         dq_push_ready,
  input  logic         refill_done,
  input  logic [6:0]   refill_tail,
  input  logic [6:0]   link_addr,
  input  logic         rel_valid,
  input  logic [6:0]   rel_head,
  input  logic [6:0]   rel_tail
);

  logic [15:0] cnt_valid;
  logic [63:0] cnt_code;

  mmrx_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .ev_valid        (ev_valid),
    .ev_express      (ev_express),
    .ev_kind         (ev_kind),
    .ev_cause        (ev_cause),
    .ev_length       (ev_length),
    .ev_vl           (ev_vl),
    .ev_preempted    (ev_preempted),
    .overrun_valid   (overrun_valid),
    .overrun_express (overrun_express),
    .kill_valid      (),
    .kill_express    (),
    .reclaim         (),
    .reclaim_level   (reclaim_level),
    .ctx_cur_seg     (),
    .ctx_dead        (),
    .free_head       (),
    .free_ok         (),
    .gnt_valid       (gnt_valid),
    .gnt_ctx         (gnt_ctx),
    .gnt_slot        (gnt_slot),
    .gnt_last        (gnt_last),
    .nobuf_valid     (nobuf_valid),
    .nobuf_ctx       (nobuf_ctx),
    .ovf_wr_valid    (),
    .ovf_wr_row      (),
    .ovf_wr_data     (),
    .pol_req_valid   (),
    .pol_req_ctx     (),
    .pol_req_vl      (),
    .pol_req_length  (),
    .pol_req_ready   (pol_req_ready),
    .pol_done_valid  (pol_done_valid),
    .pol_done_ctx    (pol_done_ctx),
    .pol_done_accept (pol_done_accept),
    .dq_push         (),
    .dq_push_entry   (),
    .dq_push_ready   (dq_push_ready),
    .ovf_valid       (),
    .ovf_head        (),
    .refill_done     (refill_done),
    .refill_tail     (refill_tail),
    .link_addr       (link_addr),
    .link_data       (),
    .rel_valid       (rel_valid),
    .rel_head        (rel_head),
    .rel_tail        (rel_tail),
    .cnt_valid       (cnt_valid),
    .cnt_code        (cnt_code),
    .free_count      (),
    .ovf_frames      ()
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

  // what the receivers give: an express event never carries code 8, the abandon counter
  // the express contexts (odd numbers) then never count code 8 either
  always @* begin
    for (int link = 0; link < 8; link++) begin
      if (INPUT_RULE) begin
        assume (!(ev_express[link] && (ev_cause[4 * link +: 4] == 4'd8)));
      end
      assert (cnt_code[8 * link + 4 +: 4] != 4'd8);
    end
  end

endmodule
