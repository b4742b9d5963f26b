module mmrx_staging_rate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_ready,

  input  logic [7:0]       rx_valid,
  input  logic [7:0]       rx_sop,
  input  logic [7:0]       rx_eop,
  input  logic [7:0]       rx_err,
  input  logic [7:0][1:0]  rx_bytes,
  input  logic [7:0][31:0] rx_data,

  input  logic             tick,
  input  logic [7:0]       abandon_ticks,
  input  logic [7:0]       reclaim,
  input  logic [7:0]       kill_valid,
  input  logic [7:0]       kill_express,
  input  logic             ovf_wr_valid,
  input  logic [15:0][6:0] ctx_cur_seg,
  input  logic [6:0]       free_head,

  output logic [7:0]       overrun,
  output logic [7:0]       lost_at_start,
  output logic [7:0]       lost_at_drop
);

  // receivers and staging
  logic [7:0]             word_valid;
  logic [7:0]             word_express;
  logic [7:0][2:0]        word_count;
  logic [7:0][31:0]       word_data;
  logic [7:0]             ev_valid;
  logic [7:0]             ev_express;
  logic [7:0][1:0]        ev_kind;
  logic [7:0]             req_valid;
  logic [7:0]             req_express;
  logic [7:0]             req_last;
  logic [7:0]             req_waiting;
  logic [7:0][6:0]        req_slot;
  logic [7:0][127:0]      req_data;
  logic [7:0][15:0]       req_mask;
  logic [7:0]             grant;
  logic [7:0]             overrun_valid;
  logic [7:0]             overrun_express;

  for (genvar link = 0; link < 8; link++) begin : g_link
    mmrx_rx u_rx (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .core_ready    (core_ready),
      .rx_valid      (rx_valid[link]),
      .rx_sop        (rx_sop[link]),
      .rx_eop        (rx_eop[link]),
      .rx_err        (rx_err[link]),
      .rx_bytes      (rx_bytes[link]),
      .rx_data       (rx_data[link]),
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
      .ev_cause      (),
      .ev_length     (),
      .ev_vl         (),
      .ev_preempted  ()
    );

    mmrx_stage u_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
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

  // dead contexts as the tracker marks them after a receiver drop
  // a drop that the tracker makes itself (no segment, overrun, a second end) is left out
  logic [15:0] frame_dead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dead <= '0;
    end else begin
      for (int context_index = 0; context_index < 16; context_index++) begin
        if (ev_valid[context_index / 2] && (ev_express[context_index / 2] == context_index[0])) begin
          if (ev_kind[context_index / 2] == 2'd0) begin
            frame_dead[context_index] <= 1'b0;
          end else if (ev_kind[context_index / 2] == 2'd2) begin
            frame_dead[context_index] <= 1'b1;
          end
        end
      end
    end
  end

  mmrx_wrpath u_wrpath (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req_valid    (req_valid),
    .req_express  (req_express),
    .req_last     (req_last),
    .req_waiting  (req_waiting),
    .req_slot     (req_slot),
    .req_data     (req_data),
    .req_mask     (req_mask),
    .grant        (grant),
    .ctx_cur_seg  (ctx_cur_seg),
    .ctx_dead     (frame_dead),
    .free_head    (free_head),
    .free_ok      (1'b1),
    .gnt_valid    (),
    .gnt_ctx      (),
    .gnt_slot     (),
    .gnt_last     (),
    .nobuf_valid  (),
    .nobuf_ctx    (),
    .ovf_wr_valid (ovf_wr_valid),
    .ovf_wr_row   ('0),
    .ovf_wr_data  ('0),
    .ram_wr_en    (),
    .ram_wr_row   (),
    .ram_wr_data  (),
    .ram_wr_mask  ()
  );

  // no line is lost: no overrun, no frame start while the last line of the one before waits, and
  // no receiver drop of a class while the last line of its previous frame waits, because the
  // tracker then counts that frame lost
  // A word parked without a pending flush belongs to the open frame, so a drop of that frame
  // discards it as intended. A parked word of an ended frame always has its flush pending.
  for (genvar link = 0; link < 8; link++) begin : g_check
    logic [1:0] last_waiting;
    logic [1:0] parked;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class
      assign parked[class_index] = g_link[link].u_stage.side_valid && (g_link[link].u_stage.side_class == 1'(class_index));
      assign last_waiting[class_index] = g_link[link].u_stage.flush[class_index]
                                      || (g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last
                                          && (g_link[link].u_stage.full_express == 1'(class_index)) && !grant[link]);
    end

    assign overrun[link] = g_link[link].u_stage.overrun_now;
    assign lost_at_start[link] = |(g_link[link].u_stage.start_now & ~g_link[link].u_stage.kill_now & (g_link[link].u_stage.flush | parked));
    assign lost_at_drop[link] = |(g_link[link].u_stage.drop_now & last_waiting);
  end

endmodule
