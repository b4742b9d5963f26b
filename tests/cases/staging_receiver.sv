module mmrx_staging_receiver #(
  parameter integer START_GAP = 9,
  parameter integer PACKET_GAP = 11,
  parameter integer FRAME_WORDS = 16,
  parameter integer FRAME_BYTES = 64,
  parameter integer FRAME_LIMIT = 1600,
  parameter integer START_SPACING = 8,
  parameter integer WORD_START_GAP = 9,
  parameter integer CLOSED_CLASS = 1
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
  output logic [12:0] broken,
  output logic        late_end,
  output logic        end_first,
  output logic [2:0]  length_broken,
  output logic [3:0]  rx_state
);

  logic        word_valid;
  logic        word_express;
  logic [2:0]  word_count;
  logic        ev_valid;
  logic        ev_express;
  logic [1:0]  ev_kind;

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
    .word_data     (),
    .ev_valid      (ev_valid),
    .ev_express    (ev_express),
    .ev_kind       (ev_kind),
    .ev_cause      (),
    .ev_length     (),
    .ev_vl         (),
    .ev_preempted  ()
  );

  mmrx_receiver_rules #(
    .START_GAP   (START_GAP),
    .PACKET_GAP  (PACKET_GAP),
    .FRAME_WORDS   (FRAME_WORDS),
    .FRAME_BYTES   (FRAME_BYTES),
    .FRAME_LIMIT   (FRAME_LIMIT),
    .START_SPACING (START_SPACING),
    .WORD_START_GAP (WORD_START_GAP),
    .CLOSED_CLASS  (CLOSED_CLASS)
  ) u_rules (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word_express (word_express),
    .word_count   (word_count),
    .ev_valid     (ev_valid),
    .ev_express   (ev_express),
    .ev_kind      (ev_kind),
    .broken       (broken)
  );

  // an express end a cycle after its frame's last word, behind a queued drop of the preemptable class
  logic drop_with_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_with_word <= 1'b0;
    end else begin
      drop_with_word <= ev_valid && !ev_express && (ev_kind == 2'd2) && word_valid && word_express;
    end
  end

  assign late_end = drop_with_word && ev_valid && ev_express && (ev_kind == 2'd1) && !word_valid;

  // an express end with its last word, and a preemptable drop raised in the same eop cycle a cycle later
  logic [1:0] both_raised;
  logic       end_with_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      both_raised <= 2'b00;
      end_with_word <= 1'b0;
    end else begin
      both_raised <= {both_raised[0], u_rx.push_valid[0] && (u_rx.push_event[0][6:4] == 3'b101)
                                      && u_rx.push_valid[3] && (u_rx.push_event[3][6:4] == 3'b010)};
      end_with_word <= ev_valid && ev_express && (ev_kind == 2'd1) && word_valid && word_express;
    end
  end

  assign end_first = both_raised[1] && end_with_word && ev_valid && !ev_express && (ev_kind == 2'd2) && !word_valid;

  // receiver state for the length rule's induction
  // The bytes passed to staging stay within the receiver's length count, which stays near the
  // longest frame while no close of the class is queued, and the oversize flags follow the count.
  logic [1:0][10:0] rx_length;

  assign rx_length[0] = u_rx.length_preempt;
  assign rx_length[1] = u_rx.length_express;

  assign rx_state = {u_rx.packet_live, u_rx.in_valid, u_rx.in_sop, u_rx.in_eop};

  logic [1:0] queued_close;

  always_comb begin
    queued_close = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if ((3'(entry) < u_rx.queue_count) && ((u_rx.queue[entry][5:4] == 2'd1) || (u_rx.queue[entry][5:4] == 2'd2))) begin
        queued_close[u_rx.queue[entry][6]] = 1'b1;
      end
    end
  end

  always_comb begin
    length_broken = '0;
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (u_rules.open[class_index]) begin
        length_broken[0] |= !queued_close[class_index] && (u_rules.class_length[class_index] > rx_length[class_index] + 11'd4);
        length_broken[1] |= !queued_close[class_index] && (rx_length[class_index] > 11'd1525);
      end
    end
    length_broken[2] |= (u_rx.queue_valid != (u_rx.queue_count != 3'd0)) || (u_rx.queue_count > 3'd4) || (u_rx.preempt_state == 2'd3);
    length_broken[2] |= u_rules.open[1] && !queued_close[1] && !(u_rx.packet_live && u_rx.packet_express);
    length_broken[1] |= (u_rx.preempt_state == 2'd1) && (u_rx.length_preempt > 11'd1521);
    if (!u_rx.length_settle) begin
      for (int count = 0; count < 4; count++) begin
        length_broken[2] |= u_rules.open[1] && (u_rx.over_express[count] != (u_rx.length_express > 11'(1518 - count - 1)));
        length_broken[2] |= u_rules.open[0] && (u_rx.over_preempt[count] != (u_rx.length_preempt > 11'(1518 - count - 1)));
      end
    end
  end

endmodule
