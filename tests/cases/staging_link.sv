module mmrx_staging_link (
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
  input  logic        kill_valid,
  input  logic        kill_express,
  input  logic        grant,

  output logic        live,
  output logic        bank,
  output logic        waiting,
  output logic        lost
);

  // receiver and staging of one link
  logic        word_valid;
  logic        word_express;
  logic [2:0]  word_count;
  logic [31:0] word_data;
  logic        ev_valid;
  logic        ev_express;
  logic [1:0]  ev_kind;
  logic        req_valid;
  logic        req_express;
  logic        req_last;
  logic [6:0]  req_slot;

  mmrx_rx u_rx (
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
    .ev_cause      (),
    .ev_length     (),
    .ev_vl         (),
    .ev_preempted  ()
  );

  mmrx_stage u_stage (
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
    .req_waiting     (waiting),
    .req_slot        (req_slot),
    .req_data        (),
    .req_mask        (),
    .grant           (grant),
    .overrun_valid   (),
    .overrun_express ()
  );

  // dead contexts as the tracker marks them after a receiver drop
  logic [1:0] frame_dead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dead <= '0;
    end else if (ev_valid && (ev_kind == 2'd0)) begin
      frame_dead[ev_express] <= 1'b0;
    end else if (ev_valid && (ev_kind == 2'd2)) begin
      frame_dead[ev_express] <= 1'b1;
    end
  end

  // the request as the write path sees it
  assign live = req_valid && !frame_dead[req_express];
  assign bank = req_slot[0];

  // the three loss conditions of the eight-link run, where a drop only counts against the last
  // line of an ended frame
  logic [1:0] parked;
  logic [1:0] last_waiting;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class
    assign parked[class_index] = u_stage.side_valid && (u_stage.side_class == 1'(class_index));
    assign last_waiting[class_index] = u_stage.flush[class_index]
                                    || (u_stage.full_valid && u_stage.full_last
                                        && (u_stage.full_express == 1'(class_index)) && !grant);
  end

  assign lost = u_stage.overrun_now
             || (|(u_stage.start_now & ~u_stage.kill_now & (u_stage.flush | parked)))
             || (|(u_stage.drop_now & last_waiting));

endmodule
