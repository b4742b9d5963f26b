module mmrx_receiver_rules #(
  parameter integer PACE = 2,
  parameter integer START_GAP = 9,
  parameter integer PACKET_GAP = 11,
  parameter integer FRAME_WORDS = 16,
  parameter integer START_SPACING = 8,
  parameter integer FRAME_BYTES = 64,
  parameter integer FRAME_LIMIT = 1600,
  parameter integer WORD_START_GAP = 9,
  parameter integer CLOSED_CLASS = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       word_valid,
  input  logic       word_express,
  input  logic [2:0] word_count,
  input  logic       ev_valid,
  input  logic       ev_express,
  input  logic [1:0] ev_kind,
  output logic [12:0] broken
);

  // word history
  logic [3:0]      since_word;
  logic            last_class;
  logic            last_partial;
  logic            last_pair;
  logic [1:0][3:0] since_class;
  logic [1:0]      open;
  logic [1:0][4:0] class_words;
  logic [1:0][6:0] class_bytes;
  logic [1:0][10:0] class_length;
  logic [3:0]      since_start;

  logic [1:0] start_now;
  logic [1:0] end_now;
  logic [1:0] drop_now;
  logic       pair_now;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_event
    assign start_now[class_index] = ev_valid && (ev_kind == 2'd0) && (ev_express == 1'(class_index));
    assign end_now[class_index] = ev_valid && (ev_kind == 2'd1) && (ev_express == 1'(class_index));
    assign drop_now[class_index] = ev_valid && (ev_kind == 2'd2) && (ev_express == 1'(class_index));
  end

  assign pair_now = word_valid && (since_word == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_word <= 4'd15;
      last_class <= 1'b0;
      last_partial <= 1'b0;
      last_pair <= 1'b0;
      since_class <= {4'd15, 4'd15};
      open <= 2'b00;
      class_words <= '0;
      class_bytes <= '0;
      class_length <= '0;
      since_start <= 4'd15;
    end else begin
      since_start <= (|start_now) ? 4'd1 : ((since_start == 4'd15) ? 4'd15 : since_start + 4'd1);
      since_word <= word_valid ? 4'd1 : ((since_word == 4'd15) ? 4'd15 : since_word + 4'd1);
      if (word_valid) begin
        last_class <= word_express;
        last_partial <= word_count != 3'd4;
        last_pair <= pair_now;
      end
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (word_valid && (word_express == 1'(class_index))) begin
          since_class[class_index] <= 4'd1;
        end else if (since_class[class_index] != 4'd15) begin
          since_class[class_index] <= since_class[class_index] + 4'd1;
        end
        if (start_now[class_index]) begin
          open[class_index] <= 1'b1;
        end else if (end_now[class_index] || drop_now[class_index]) begin
          open[class_index] <= 1'b0;
        end
        if (start_now[class_index]) begin
          class_words[class_index] <= (word_valid && (word_express == 1'(class_index))) ? 5'd1 : 5'd0;
        end else if (word_valid && (word_express == 1'(class_index)) && (class_words[class_index] != 5'd31)) begin
          class_words[class_index] <= class_words[class_index] + 5'd1;
        end
        if (start_now[class_index]) begin
          class_length[class_index] <= (word_valid && (word_express == 1'(class_index))) ? 11'(word_count) : 11'd0;
        end else if (word_valid && (word_express == 1'(class_index)) && (class_length[class_index] < 11'd2040)) begin
          class_length[class_index] <= class_length[class_index] + 11'(word_count);
        end
        if (start_now[class_index]) begin
          class_bytes[class_index] <= (word_valid && (word_express == 1'(class_index))) ? 7'(word_count) : 7'd0;
        end else if (word_valid && (word_express == 1'(class_index))) begin
          class_bytes[class_index] <= ({1'b0, class_bytes[class_index]} + 8'(word_count) > 8'd127)
                                      ? 7'd127 : class_bytes[class_index] + 7'(word_count);
        end
      end
    end
  end

  // words of this cycle
  logic [1:0]      open_now;
  logic [1:0][4:0] words_now;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_now
    assign open_now[class_index] = open[class_index] || start_now[class_index];
    assign words_now[class_index] = start_now[class_index] ? 5'd0 : class_words[class_index];
  end

  // 0: one to four bytes in a word
  assign broken[0] = word_valid && ((word_count == 3'd0) || (word_count > 3'd4));

  // 1: words of one mPacket come at least two cycles apart, but for the frame's last four bytes right
  // behind the eop word, and the next mPacket's words come after the gap
  always_comb begin
    broken[1] = 1'b0;
    if (word_valid && (since_word == 4'd1) && (PACE > 1)) begin
      broken[1] = last_pair || (word_count != 3'd4) || (word_express != last_class);
    end
    if (word_valid && (since_word > 4'd1) && (since_word < 4'(PACKET_GAP))) begin
      broken[1] = last_pair || last_partial || (word_express != last_class);
    end
  end

  // 2: a word belongs to an open frame of its class
  assign broken[2] = word_valid && !open_now[word_express];

  // 3: a start comes with its class closed and after the gap behind that class's last word
  assign broken[3] = |(start_now & (open | {(since_class[1] < 4'(START_GAP)), (since_class[0] < 4'(START_GAP))}));

  // 4: a drop ends an open frame
  assign broken[4] = |(drop_now & ~open);

  // 5: an end closes an open frame in the cycle of its last word
  always_comb begin
    broken[5] = 1'b0;
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (end_now[class_index]) begin
        if (!open[class_index]) begin
          broken[5] = 1'b1;
        end
        if (!(word_valid && (word_express == 1'(class_index)))) begin
          broken[5] = 1'b1;
        end
      end
    end
  end

  // 6: a frame that ends has at least 64 bytes, so at least 16 words
  always_comb begin
    broken[6] = 1'b0;
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (end_now[class_index]
          && (({1'b0, words_now[class_index]} + 6'((word_valid && (word_express == 1'(class_index))) ? 1 : 0)) < 6'(FRAME_WORDS))) begin
        broken[6] = 1'b1;
      end
    end
  end

  // 7: starts come from SMD words, which are a packet and its gap apart
  assign broken[7] = (|start_now) && (since_start < 4'(START_SPACING));

  // 8: a word of the preemptable class comes only after the express frame has closed
  assign broken[8] = word_valid && !word_express && open[1];

  // 9: the same in bytes, because the fragments of a preempted frame may end in short words
  always_comb begin
    broken[9] = 1'b0;
    for (int class_index = 0; class_index < 2; class_index++) begin
      if (end_now[class_index]
          && (({1'b0, class_bytes[class_index]} + 8'((word_valid && (word_express == 1'(class_index))) ? word_count : 3'd0))
              < 8'(FRAME_BYTES))) begin
        broken[9] = 1'b1;
      end
    end
  end

  // 10: an open frame holds at most 1600 bytes, because the receiver drops longer ones
  assign broken[10] = (open[0] && (class_length[0] > 11'(FRAME_LIMIT))) || (open[1] && (class_length[1] > 11'(FRAME_LIMIT)));

  // 11: a start comes after the gap behind the last word of either class, because every SMD word
  // follows the gap of the mPacket before
  assign broken[11] = (|start_now) && (since_word < 4'(WORD_START_GAP));

  // 12: no preemptable frame starts while an express frame is open, which is a single mPacket
  assign broken[12] = start_now[!CLOSED_CLASS] && open[CLOSED_CLASS];

endmodule
