module mmrx
  import mmrx_pkg::*;
#(
  parameter int DQ_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         rx0_valid,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic         rx0_err,
  input  logic [1:0]   rx0_bytes,
  input  logic [31:0]  rx0_data,
  input  logic         rx1_valid,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic         rx1_err,
  input  logic [1:0]   rx1_bytes,
  input  logic [31:0]  rx1_data,
  input  logic         rx2_valid,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic         rx2_err,
  input  logic [1:0]   rx2_bytes,
  input  logic [31:0]  rx2_data,
  input  logic         rx3_valid,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic         rx3_err,
  input  logic [1:0]   rx3_bytes,
  input  logic [31:0]  rx3_data,
  input  logic         rx4_valid,
  input  logic         rx4_sop,
  input  logic         rx4_eop,
  input  logic         rx4_err,
  input  logic [1:0]   rx4_bytes,
  input  logic [31:0]  rx4_data,
  input  logic         rx5_valid,
  input  logic         rx5_sop,
  input  logic         rx5_eop,
  input  logic         rx5_err,
  input  logic [1:0]   rx5_bytes,
  input  logic [31:0]  rx5_data,
  input  logic         rx6_valid,
  input  logic         rx6_sop,
  input  logic         rx6_eop,
  input  logic         rx6_err,
  input  logic [1:0]   rx6_bytes,
  input  logic [31:0]  rx6_data,
  input  logic         rx7_valid,
  input  logic         rx7_sop,
  input  logic         rx7_eop,
  input  logic         rx7_err,
  input  logic [1:0]   rx7_bytes,
  input  logic [31:0]  rx7_data,

  output logic         fab_valid,
  output logic         fab_sop,
  output logic         fab_eop,
  input  logic         fab_ready,
  output logic [127:0] fab_data,
  output logic [3:0]   fab_bytes,
  output logic [31:0]  fab_desc,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;
  logic apb_rst_clk_n;

  mmrx_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mmrx_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  mmrx_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_pclk_n)
  );

  mmrx_reset_sync u_apb_reset_clk (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_clk_n)
  );

  // link ports as arrays
  logic [LINKS-1:0]       link_valid;
  logic [LINKS-1:0]       link_sop;
  logic [LINKS-1:0]       link_eop;
  logic [LINKS-1:0]       link_err;
  logic [LINKS-1:0][1:0]  link_bytes;
  logic [LINKS-1:0][31:0] link_data;

  assign link_valid = {rx7_valid, rx6_valid, rx5_valid, rx4_valid, rx3_valid, rx2_valid, rx1_valid, rx0_valid};
  assign link_sop = {rx7_sop, rx6_sop, rx5_sop, rx4_sop, rx3_sop, rx2_sop, rx1_sop, rx0_sop};
  assign link_eop = {rx7_eop, rx6_eop, rx5_eop, rx4_eop, rx3_eop, rx2_eop, rx1_eop, rx0_eop};
  assign link_err = {rx7_err, rx6_err, rx5_err, rx4_err, rx3_err, rx2_err, rx1_err, rx0_err};
  assign link_bytes = {rx7_bytes, rx6_bytes, rx5_bytes, rx4_bytes, rx3_bytes, rx2_bytes, rx1_bytes, rx0_bytes};
  assign link_data = {rx7_data, rx6_data, rx5_data, rx4_data, rx3_data, rx2_data, rx1_data, rx0_data};

  // shared control
  logic        core_ready;
  logic        tick;
  logic [23:0] time_now;
  logic [31:0] tick_increment;
  logic [7:0]  abandon_ticks;
  logic [6:0]  reclaim_level;

  // receiver to staging and tracker
  logic [LINKS-1:0]            word_valid;
  logic [LINKS-1:0]            word_express;
  logic [LINKS-1:0][2:0]       word_count;
  logic [LINKS-1:0][31:0]      word_data;
  logic [LINKS-1:0]            ev_valid;
  logic [LINKS-1:0]            ev_express;
  logic [LINKS-1:0][1:0]       ev_kind;
  logic [LINKS-1:0][3:0]       ev_cause;
  logic [LINKS-1:0][LEN_W-1:0] ev_length;
  logic [LINKS-1:0][VL_W-1:0]  ev_vl;
  logic [LINKS-1:0]            ev_preempted;
  logic [LINKS-1:0]            reclaim;

  // staging to write path
  logic [LINKS-1:0]             req_valid;
  logic [LINKS-1:0]             req_express;
  logic [LINKS-1:0]             req_last;
  logic [LINKS-1:0]             req_waiting;
  logic [LINKS-1:0][SLOT_W-1:0] req_slot;
  logic [LINKS-1:0][127:0]      req_data;
  logic [LINKS-1:0][15:0]       req_mask;
  logic [LINKS-1:0]             grant;
  logic [LINKS-1:0]             overrun_valid;
  logic [LINKS-1:0]             overrun_express;
  logic [LINKS-1:0]             kill_valid;
  logic [LINKS-1:0]             kill_express;

  // write path and tracker
  logic [CONTEXTS-1:0][SEG_W-1:0] ctx_cur_seg;
  logic [CONTEXTS-1:0]            ctx_dead;
  logic [SEG_W-1:0]               free_head;
  logic                           free_ok;
  logic [1:0]                     gnt_valid;
  logic [1:0][3:0]                gnt_ctx;
  logic [1:0][SLOT_W-1:0]         gnt_slot;
  logic [1:0]                     gnt_last;
  logic                           nobuf_valid;
  logic [3:0]                     nobuf_ctx;
  logic                           ovf_wr_valid;
  logic [ROW_W-1:0]               ovf_wr_row;
  logic [127:0]                   ovf_wr_data;

  // buffer ports
  logic [1:0]             buf_wr_en;
  logic [1:0][ROW_W-1:0]  buf_wr_row;
  logic [1:0][127:0]      buf_wr_data;
  logic [1:0][15:0]       buf_wr_mask;
  logic [1:0]             buf_rd_en;
  logic [1:0][ROW_W-1:0]  buf_rd_row;
  logic [1:0][127:0]      buf_rd_data;

  // policer
  logic             pol_req_valid;
  logic [3:0]       pol_req_ctx;
  logic [VL_W-1:0]  pol_req_vl;
  logic [LEN_W-1:0] pol_req_length;
  logic             pol_req_ready;
  logic             pol_done_valid;
  logic [3:0]       pol_done_ctx;
  logic             pol_done_accept;
  logic             win_valid;
  logic             win_write;
  logic [8:0]       win_index;
  logic [63:0]      win_wdata;
  logic             win_busy;
  logic             win_rdata_valid;
  logic [63:0]      win_rdata;
  logic             pram_rd_en;
  logic [8:0]       pram_rd_index;
  logic [63:0]      pram_rd_data;
  logic             pram_wr_en;
  logic [8:0]       pram_wr_index;
  logic [63:0]      pram_wr_data;

  // descriptor queue, overflow list and read path
  logic               dq_push;
  logic [ENTRY_W-1:0] dq_push_entry;
  logic               dq_push_ready;
  logic               dq_pop_valid;
  logic [ENTRY_W-1:0] dq_pop_entry;
  logic               dq_pop;
  logic [5:0]         dq_level;
  logic               ovf_valid;
  logic [SEG_W-1:0]   ovf_head;
  logic               refill_done;
  logic [SEG_W-1:0]   refill_tail;
  logic               refill_rd_req;
  logic [SEG_W-1:0]   refill_rd_seg;
  logic               refill_rd_grant;
  logic               refill_rd_valid;
  logic [127:0]       refill_rd_data;
  logic [SEG_W-1:0]   table_addr;
  logic [SEG_W-1:0]   table_data;
  logic               rel_valid;
  logic [SEG_W-1:0]   rel_head;
  logic [SEG_W-1:0]   rel_tail;

  // counters and status
  logic [CONTEXTS-1:0]      cnt_valid;
  logic [CONTEXTS-1:0][3:0] cnt_code;
  logic [7:0]               free_count;
  logic [7:0]               ovf_frames;

  // register requests from the handshake
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // links
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    mmrx_rx u_rx (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .core_ready    (core_ready),
      .rx_valid      (link_valid[link]),
      .rx_sop        (link_sop[link]),
      .rx_eop        (link_eop[link]),
      .rx_err        (link_err[link]),
      .rx_bytes      (link_bytes[link]),
      .rx_data       (link_data[link]),
      .tick          (tick),
      .abandon_ticks (abandon_ticks),
      .reclaim       (reclaim[link]),
      .word_valid    (word_valid[link]),
      .word_express  (word_express[link]),
      .word_count    (word_count[link]),
      .word_data     (word_data[link]),
      .ev_valid      (ev_valid[link]),
      .ev_express    (ev_express[link]),
      .ev_kind       (ev_kind[link]),
      .ev_cause      (ev_cause[link]),
      .ev_length     (ev_length[link]),
      .ev_vl         (ev_vl[link]),
      .ev_preempted  (ev_preempted[link])
    );

    mmrx_stage u_stage (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .word_valid      (word_valid[link]),
      .word_express    (word_express[link]),
      .word_count      (word_count[link]),
      .word_data       (word_data[link]),
      .ev_valid        (ev_valid[link]),
      .ev_express      (ev_express[link]),
      .ev_kind         (ev_kind[link]),
      .kill_valid      (kill_valid[link]),
      .kill_express    (kill_express[link]),
      .req_valid       (req_valid[link]),
      .req_express     (req_express[link]),
      .req_last        (req_last[link]),
      .req_waiting     (req_waiting[link]),
      .req_slot        (req_slot[link]),
      .req_data        (req_data[link]),
      .req_mask        (req_mask[link]),
      .grant           (grant[link]),
      .overrun_valid   (overrun_valid[link]),
      .overrun_express (overrun_express[link])
    );
  end

  mmrx_wrpath u_wrpath (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_express  (req_express),
    .req_last     (req_last),
    .req_waiting  (req_waiting),
    .req_slot     (req_slot),
    .req_data     (req_data),
    .req_mask     (req_mask),
    .grant        (grant),
    .ctx_cur_seg  (ctx_cur_seg),
    .ctx_dead     (ctx_dead),
    .free_head    (free_head),
    .free_ok      (free_ok),
    .gnt_valid    (gnt_valid),
    .gnt_ctx      (gnt_ctx),
    .gnt_slot     (gnt_slot),
    .gnt_last     (gnt_last),
    .nobuf_valid  (nobuf_valid),
    .nobuf_ctx    (nobuf_ctx),
    .ovf_wr_valid (ovf_wr_valid),
    .ovf_wr_row   (ovf_wr_row),
    .ovf_wr_data  (ovf_wr_data),
    .ram_wr_en    (buf_wr_en),
    .ram_wr_row   (buf_wr_row),
    .ram_wr_data  (buf_wr_data),
    .ram_wr_mask  (buf_wr_mask)
  );

  mmrx_tracker u_tracker (
    .clk             (clk),
    .rst_n           (core_rst_n),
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
    .kill_valid      (kill_valid),
    .kill_express    (kill_express),
    .reclaim         (reclaim),
    .reclaim_level   (reclaim_level),
    .ctx_cur_seg     (ctx_cur_seg),
    .ctx_dead        (ctx_dead),
    .free_head       (free_head),
    .free_ok         (free_ok),
    .gnt_valid       (gnt_valid),
    .gnt_ctx         (gnt_ctx),
    .gnt_slot        (gnt_slot),
    .gnt_last        (gnt_last),
    .nobuf_valid     (nobuf_valid),
    .nobuf_ctx       (nobuf_ctx),
    .ovf_wr_valid    (ovf_wr_valid),
    .ovf_wr_row      (ovf_wr_row),
    .ovf_wr_data     (ovf_wr_data),
    .pol_req_valid   (pol_req_valid),
    .pol_req_ctx     (pol_req_ctx),
    .pol_req_vl      (pol_req_vl),
    .pol_req_length  (pol_req_length),
    .pol_req_ready   (pol_req_ready),
    .pol_done_valid  (pol_done_valid),
    .pol_done_ctx    (pol_done_ctx),
    .pol_done_accept (pol_done_accept),
    .dq_push         (dq_push),
    .dq_push_entry   (dq_push_entry),
    .dq_push_ready   (dq_push_ready),
    .ovf_valid       (ovf_valid),
    .ovf_head        (ovf_head),
    .refill_done     (refill_done),
    .refill_tail     (refill_tail),
    .link_addr       (table_addr),
    .link_data       (table_data),
    .rel_valid       (rel_valid),
    .rel_head        (rel_head),
    .rel_tail        (rel_tail),
    .cnt_valid       (cnt_valid),
    .cnt_code        (cnt_code),
    .free_count      (free_count),
    .ovf_frames      (ovf_frames)
  );

  mmrx_policer u_policer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .tick_increment  (tick_increment),
    .tick            (tick),
    .time_now        (time_now),
    .req_valid       (pol_req_valid),
    .req_ctx         (pol_req_ctx),
    .req_vl          (pol_req_vl),
    .req_length      (pol_req_length),
    .req_ready       (pol_req_ready),
    .done_valid      (pol_done_valid),
    .done_ctx        (pol_done_ctx),
    .done_accept     (pol_done_accept),
    .win_valid       (win_valid),
    .win_write       (win_write),
    .win_index       (win_index),
    .win_wdata       (win_wdata),
    .win_busy        (win_busy),
    .win_rdata_valid (win_rdata_valid),
    .win_rdata       (win_rdata),
    .ram_rd_en       (pram_rd_en),
    .ram_rd_index    (pram_rd_index),
    .ram_rd_data     (pram_rd_data),
    .ram_wr_en       (pram_wr_en),
    .ram_wr_index    (pram_wr_index),
    .ram_wr_data     (pram_wr_data)
  );

  mmrx_descq #(
    .DQ_DEPTH (DQ_DEPTH)
  ) u_descq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .push            (dq_push),
    .push_entry      (dq_push_entry),
    .push_ready      (dq_push_ready),
    .pop_valid       (dq_pop_valid),
    .pop_entry       (dq_pop_entry),
    .pop             (dq_pop),
    .level           (dq_level),
    .ovf_valid       (ovf_valid),
    .ovf_head        (ovf_head),
    .refill_done     (refill_done),
    .refill_tail     (refill_tail),
    .refill_rd_req   (refill_rd_req),
    .refill_rd_seg   (refill_rd_seg),
    .refill_rd_grant (refill_rd_grant),
    .refill_rd_valid (refill_rd_valid),
    .refill_rd_data  (refill_rd_data)
  );

  mmrx_rdpath u_rdpath (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .dq_valid        (dq_pop_valid),
    .dq_entry        (dq_pop_entry),
    .dq_pop          (dq_pop),
    .link_addr       (table_addr),
    .link_data       (table_data),
    .rel_valid       (rel_valid),
    .rel_head        (rel_head),
    .rel_tail        (rel_tail),
    .refill_rd_req   (refill_rd_req),
    .refill_rd_seg   (refill_rd_seg),
    .refill_rd_grant (refill_rd_grant),
    .refill_rd_valid (refill_rd_valid),
    .refill_rd_data  (refill_rd_data),
    .ram_rd_en       (buf_rd_en),
    .ram_rd_row      (buf_rd_row),
    .ram_rd_data     (buf_rd_data),
    .fab_valid       (fab_valid),
    .fab_sop         (fab_sop),
    .fab_eop         (fab_eop),
    .fab_data        (fab_data),
    .fab_bytes       (fab_bytes),
    .fab_desc        (fab_desc),
    .fab_ready       (fab_ready)
  );

  mmrx_buffer_ram u_buffer_ram (
    .clk         (clk),
    .wr_en       (buf_wr_en),
    .wr_row      (buf_wr_row),
    .wr_data     (buf_wr_data),
    .wr_mask     (buf_wr_mask),
    .rd_en       (buf_rd_en),
    .rd_row      (buf_rd_row),
    .rd_data     (buf_rd_data)
  );

  mmrx_policer_ram u_policer_ram (
    .clk         (clk),
    .wr_en       (pram_wr_en),
    .wr_index    (pram_wr_index),
    .wr_data     (pram_wr_data),
    .rd_en       (pram_rd_en),
    .rd_index    (pram_rd_index),
    .rd_data     (pram_rd_data)
  );

  mmrx_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .req_valid       (reg_req),
    .req_write       (reg_write),
    .req_addr        (reg_addr),
    .req_wdata       (reg_wdata),
    .req_done        (reg_done),
    .req_rdata       (reg_rdata),
    .req_error       (reg_error),
    .cnt_valid       (cnt_valid),
    .cnt_code        (cnt_code),
    .free_count      (free_count),
    .ovf_frames      (ovf_frames),
    .dq_level        (dq_level),
    .time_now        (time_now),
    .tick_increment  (tick_increment),
    .abandon_ticks   (abandon_ticks),
    .reclaim_level   (reclaim_level),
    .win_valid       (win_valid),
    .win_write       (win_write),
    .win_index       (win_index),
    .win_wdata       (win_wdata),
    .win_busy        (win_busy),
    .win_rdata_valid (win_rdata_valid),
    .win_rdata       (win_rdata)
  );

  mmrx_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .apb_rst_clk_n   (apb_rst_clk_n),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_done        (reg_done),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

endmodule
