module mmrx_stage
  import mmrx_pkg::*;
(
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
  output logic              req_waiting,
  output logic [SLOT_W-1:0] req_slot,
  output logic [127:0]      req_data,
  output logic [15:0]       req_mask,
  input  logic              grant,

  output logic              overrun_valid,
  output logic              overrun_express
);

  // class 0 is preemptable, class 1 express, as in the context number

  // per class state
  logic [1:0][127:0]      fill;
  logic [1:0][3:0]        offset;
  logic [1:0]             complete;
  logic [1:0][SLOT_W-1:0] slot;
  logic [1:0]             dead;
  logic [1:0]             flush;

  // full-line request register and the side register for the bytes of the next line
  logic              full_valid;
  logic              full_express;
  logic              full_last;
  logic [SLOT_W-1:0] full_slot;
  logic [127:0]      full_data;
  logic [15:0]       full_mask;
  logic              side_valid;
  logic              side_class;
  logic [31:0]       side_data;

  // unit clock
  logic gclk;
  logic unit_enable;

  // the clock runs during reset, so that a simulation started with the reset already low
  // still clears the registers behind the gate
  assign unit_enable = !rst_n | word_valid | ev_valid | kill_valid | full_valid | side_valid | (|flush) | overrun_valid;

  mmrx_clock_gate u_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // events of this cycle
  logic [1:0] start_now;
  logic [1:0] end_now;
  logic [1:0] drop_now;
  logic [1:0] kill_now;
  logic [1:0] alive;
  logic       discard_line;

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      start_now[class_index] = ev_valid & (ev_kind == EV_START) & (ev_express == class_index[0]);
      end_now[class_index] = ev_valid & (ev_kind == EV_END) & (ev_express == class_index[0]);
      drop_now[class_index] = ev_valid & (ev_kind == EV_DROP) & (ev_express == class_index[0]);
      kill_now[class_index] = kill_valid & (kill_express == class_index[0]);
      alive[class_index] = start_now[class_index] | ~(dead[class_index] | drop_now[class_index] | kill_now[class_index]);
    end
  end

  // a drop or overrun hits the frame being filled, never the waiting last line of an ended one
  assign discard_line = kill_now[full_express] | (drop_now[full_express] & ~full_last);

  // word placement
  // a start in the same cycle as a word applies first, an end applies after it
  logic              word_class;
  logic              word_take;
  logic [3:0]        word_offset;
  logic              word_held_line;
  logic [4:0]        word_end;
  logic              word_spill;
  logic              word_exact;
  logic              word_move;
  logic [3:0]        offset_after;
  logic [31:0]       word_rotated;
  logic [127:0]      line_rotated;
  logic [15:0]       count_mask;
  logic [31:0]       mask_shifted;
  logic [15:0]       write_mask;
  logic [15:0]       upper_mask;
  logic [SLOT_W-1:0] word_slot;
  logic [SLOT_W-1:0] word_slot_next;

  assign word_class = word_express;
  assign word_take = word_valid & alive[word_class];
  assign word_offset = start_now[word_class] ? 4'd0 : offset[word_class];
  assign word_held_line = ~start_now[word_class] & complete[word_class];
  assign word_slot = start_now[word_class] ? '0 : slot[word_class];
  assign word_slot_next = (word_slot == '0) ? SLOT_W'(2) : word_slot + SLOT_W'(1);
  assign word_end = {1'b0, word_offset} + {2'b00, word_count};
  assign word_spill = ~word_held_line & word_end[4] & (word_end[3:0] != 4'd0);
  assign word_exact = ~word_held_line & (word_end == 5'd16);
  assign word_move = word_take & (word_held_line | word_spill);
  assign offset_after = word_end[3:0];

  always_comb begin
    case (word_offset[1:0])
      2'd0: word_rotated = word_data;
      2'd1: word_rotated = {word_data[23:0], word_data[31:24]};
      2'd2: word_rotated = {word_data[15:0], word_data[31:16]};
      default: word_rotated = {word_data[7:0], word_data[31:8]};
    endcase
  end

  assign line_rotated = {4{word_rotated}};

  always_comb begin
    case (word_count)
      3'd1: count_mask = 16'h0001;
      3'd2: count_mask = 16'h0003;
      3'd3: count_mask = 16'h0007;
      default: count_mask = 16'h000F;
    endcase
  end

  assign mask_shifted = {16'd0, count_mask} << word_offset;
  assign write_mask = mask_shifted[15:0] | mask_shifted[31:16];
  assign upper_mask = 16'hFFFF << word_offset;

  // state after the word, for an end in the same cycle
  // a live frame always has bytes in its fill line at its end, because its last word comes with the end or before it
  logic [1:0][3:0] offset_now;
  logic [1:0]      complete_now;
  logic [1:0]      flush_want;

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      offset_now[class_index] = start_now[class_index] ? 4'd0 : offset[class_index];
      complete_now[class_index] = ~start_now[class_index] & complete[class_index];
      if (word_take & (word_class == class_index[0])) begin
        offset_now[class_index] = offset_after;
        complete_now[class_index] = word_exact;
      end
      flush_want[class_index] = alive[class_index] & ~start_now[class_index] & (flush[class_index] | end_now[class_index]);
    end
  end

  // full-line register arbitration
  // a completing line that finds the register busy stays in its fill line and the bytes of the next
  // line wait in the side register, so the frame is dropped only if another word of it comes first
  // in a cycle with a word only its class may load, so the data source is known before the move and the grant
  logic       full_free;
  logic       load_move;
  logic       load_flush_express;
  logic       load_flush_preempt;
  logic       full_load;
  logic       load_class;
  logic       overrun_now;
  logic       park_now;
  logic       unpark_idle;
  logic       unpark_word;
  logic [1:0] parked;
  logic [1:0] flush_ready;
  logic       apply_word;
  logic [127:0] full_data_next;
  logic [15:0]  full_mask_next;
  logic [SLOT_W-1:0] full_slot_next;

  assign parked[0] = side_valid & ~side_class;
  assign parked[1] = side_valid & side_class;
  assign flush_ready = flush_want & ~parked;
  assign full_free = ~full_valid | grant | discard_line;
  assign load_move = word_move & full_free;
  assign park_now = word_move & ~full_free & ~side_valid;
  assign overrun_now = word_move & ~full_free & side_valid;
  assign unpark_word = load_move & parked[word_class];
  assign unpark_idle = side_valid & alive[side_class] & ~start_now[side_class] & full_free & ~word_valid;
  assign load_class = word_valid ? word_class : (side_valid ? side_class : flush_want[1]);
  assign load_flush_express = full_free & ~word_move & ~unpark_idle & flush_ready[1] & load_class;
  assign load_flush_preempt = full_free & ~word_move & ~unpark_idle & flush_ready[0] & ~load_class;
  assign full_load = load_move | unpark_idle | load_flush_express | load_flush_preempt;
  assign apply_word = word_take & (word_class == load_class) & ~word_held_line;

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      if (apply_word & upper_mask[byte_index]) begin
        full_data_next[8*byte_index +: 8] = line_rotated[8*byte_index +: 8];
      end else begin
        full_data_next[8*byte_index +: 8] = fill[load_class][8*byte_index +: 8];
      end
    end
  end

  // a last line flushed with a word of its own class holds the bytes below the offset and the word
  always_comb begin
    if (word_move) begin
      full_mask_next = 16'hFFFF;
    end else if (apply_word) begin
      full_mask_next = ~upper_mask | write_mask;
    end else if (complete[load_class]) begin
      full_mask_next = 16'hFFFF;
    end else begin
      full_mask_next = ~(16'hFFFF << offset[load_class]);
    end
  end

  assign full_slot_next = word_valid ? word_slot : slot[load_class];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= full_load | (full_valid & ~grant & ~discard_line & ~(overrun_now & (full_express == word_class) & ~full_last));
    end
  end

  logic full_clk;

  mmrx_clock_gate u_full_gate (
    .clk     (gclk),
    .enable  (full_load | !rst_n),
    .scan_en (scan_en),
    .gclk    (full_clk)
  );

  always_ff @(posedge full_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_express <= 1'b0;
      full_last <= 1'b0;
      full_slot <= '0;
    end else begin
      full_express <= load_class;
      full_last <= ~(word_move | unpark_idle);
      full_slot <= full_slot_next;
    end
  end

  always_ff @(posedge full_clk) begin
    full_data <= full_data_next;
    full_mask <= full_mask_next;
  end

  // side register
  logic [3:0]  side_mask;
  logic [1:0]  unpark;

  assign side_mask = ~(4'hF << offset[side_class]);
  assign unpark[0] = (unpark_idle & ~side_class) | (unpark_word & ~word_class);
  assign unpark[1] = (unpark_idle & side_class) | (unpark_word & word_class);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= 1'b0;
      side_class <= 1'b0;
    end else begin
      side_valid <= park_now | (side_valid & ~(|unpark) & alive[side_class] & ~start_now[side_class]);
      if (park_now) begin
        side_class <= word_class;
      end
    end
  end

  logic side_clk;

  mmrx_clock_gate u_side_gate (
    .clk     (gclk),
    .enable  (park_now),
    .scan_en (scan_en),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_data <= line_rotated[31:0];
  end

  // fill lines, one leaf gate per byte
  // a parked word writes only the bytes that complete its line
  logic [15:0] word_fill_mask;

  always_comb begin
    word_fill_mask = write_mask;
    if (park_now) begin
      word_fill_mask = word_held_line ? 16'h0000 : (write_mask & upper_mask);
    end
  end

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class
    for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_byte
      logic       byte_load;
      logic       byte_side;
      logic       byte_clk;
      logic [7:0] byte_stored;

      if (byte_index < 4) begin : g_side
        assign byte_side = unpark[class_index] & side_mask[byte_index];
      end else begin : g_word
        assign byte_side = 1'b0;
      end

      assign byte_load = byte_side | (word_take & (word_class == 1'(class_index)) & word_fill_mask[byte_index]);

      mmrx_clock_gate u_byte_gate (
        .clk     (gclk),
        .enable  (byte_load),
        .scan_en (scan_en),
        .gclk    (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_stored <= byte_side ? side_data[8*(byte_index % 4) +: 8] : line_rotated[8*byte_index +: 8];
      end

      assign fill[class_index][8*byte_index +: 8] = byte_stored;
    end
  end

  // class state
  logic [1:0]             flushed;
  logic [1:0]             moved;
  logic [1:0][3:0]        offset_next;
  logic [1:0]             complete_next;
  logic [1:0][SLOT_W-1:0] slot_next;
  logic [1:0]             dead_next;
  logic [1:0]             flush_next;

  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      flushed[class_index] = (load_flush_express & (class_index == 1)) | (load_flush_preempt & (class_index == 0));
      moved[class_index] = (load_move & (word_class == class_index[0])) | (unpark_idle & (side_class == class_index[0]));
      offset_next[class_index] = offset_now[class_index];
      complete_next[class_index] = complete_now[class_index];
      slot_next[class_index] = start_now[class_index] ? '0 : slot[class_index];
      dead_next[class_index] = ~alive[class_index];
      flush_next[class_index] = flush_want[class_index] & ~flushed[class_index];
      if (moved[class_index]) begin
        slot_next[class_index] = (slot[class_index] == '0) ? SLOT_W'(2) : slot[class_index] + SLOT_W'(1);
      end
      if (moved[class_index] & (word_class == class_index[0]) & word_valid) begin
        slot_next[class_index] = word_slot_next;
      end
      if (park_now & (word_class == class_index[0])) begin
        complete_next[class_index] = 1'b1;
      end
      if (unpark_idle & (side_class == class_index[0])) begin
        complete_next[class_index] = 1'b0;
      end
      if (overrun_now & (word_class == class_index[0])) begin
        dead_next[class_index] = 1'b1;
      end
      if (~alive[class_index] | flushed[class_index]) begin
        offset_next[class_index] = 4'd0;
        complete_next[class_index] = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      complete <= '0;
      slot <= '0;
      dead <= '1;
      flush <= '0;
      overrun_valid <= 1'b0;
      overrun_express <= 1'b0;
    end else begin
      offset <= offset_next;
      complete <= complete_next;
      slot <= slot_next;
      dead <= dead_next;
      flush <= flush_next;
      overrun_valid <= overrun_now;
      overrun_express <= word_class;
    end
  end

  // the write path bounds the wait so that a last line always leaves before the next start
  assert property (@(posedge clk) disable iff (!rst_n) !(((start_now & (flush | parked)) != 2'b00) === 1'b1))
    else $error("mmrx_stage: start while the last line of the previous frame waits");

  // class of the mPacket that the words come from
  logic open_class;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      open_class <= 1'b0;
    end else if (word_valid) begin
      open_class <= word_class;
    end
  end

  // requests
  // The write path serves a line first while another line of this link is ready behind it: a parked
  // word, a last line to flush, or a full line of the open class that the next word moves.
  assign req_valid = full_valid & ~discard_line;
  assign req_express = full_express;
  assign req_last = full_last;
  assign req_waiting = side_valid | (|flush) | complete[open_class];
  assign req_slot = full_slot;
  assign req_data = full_data;
  assign req_mask = full_mask;

endmodule
