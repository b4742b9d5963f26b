module mmrx_rx
  import mmrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             core_ready,

  input  logic             rx_valid,
  input  logic             rx_sop,
  input  logic             rx_eop,
  input  logic             rx_err,
  input  logic [1:0]       rx_bytes,
  input  logic [31:0]      rx_data,

  input  logic             tick,
  input  logic [7:0]       abandon_ticks,
  input  logic             reclaim,

  output logic             word_valid,
  output logic             word_express,
  output logic [2:0]       word_count,
  output logic [31:0]      word_data,

  output logic             ev_valid,
  output logic             ev_express,
  output logic [1:0]       ev_kind,
  output logic [3:0]       ev_cause,
  output logic [LEN_W-1:0] ev_length,
  output logic [VL_W-1:0]  ev_vl,
  output logic             ev_preempted
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_PRESET = 32'hFFFFFFFF;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] MCRC_RESIDUE = 32'hBE2612FF;

  // register value before an mcrc is ~(mcrc ^ 0x0000ffff)
  localparam logic [31:0] MCRC_TO_CONTEXT = 32'hFFFF0000;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;

  localparam int EVENT_W = 7;
  localparam int QUEUE_DEPTH = 4;
  localparam int PUSH_SLOTS = 4;

  // row i: the state bits that reach bit i after four zero bytes
  function automatic logic [31:0][31:0] crc_word_rows();
    logic [31:0][31:0] rows;
    logic [31:0] state;
    rows = '0;
    for (int column = 0; column < 32; column++) begin
      state = 32'd1 << column;
      for (int step = 0; step < 32; step++) begin
        state = state[0] ? ((state >> 1) ^ CRC_POLY) : (state >> 1);
      end
      for (int row = 0; row < 32; row++) begin
        rows[row][column] = state[row];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][31:0] CRC_ROWS = crc_word_rows();

  // input register
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic        in_err;
  logic [1:0]  in_bytes;
  logic [3:0]  in_size;
  logic [31:0] in_data;
  logic        accept;
  logic [3:0]  rx_size;

  assign accept = rx_valid & core_ready;

  // bit k: the word carries k + 1 frame bytes
  assign rx_size[0] = rx_eop & ~rx_sop & (rx_bytes == 2'd0);
  assign rx_size[1] = rx_eop & ~rx_sop & (rx_bytes == 2'd1);
  assign rx_size[2] = rx_eop & ~rx_sop & (rx_bytes == 2'd2);
  assign rx_size[3] = ~(rx_eop & ~rx_sop) | (rx_bytes == 2'd3);

  // the bytes of a short eop word are stored in the top lanes, where the crc and the tail word want them
  logic [31:0] rx_aligned;

  always_comb begin
    rx_aligned = rx_data;
    if (rx_size[0]) begin
      rx_aligned = {rx_data[7:0], 24'd0};
    end
    if (rx_size[1]) begin
      rx_aligned = {rx_data[15:0], 16'd0};
    end
    if (rx_size[2]) begin
      rx_aligned = {rx_data[23:0], 8'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // unit clock
  logic gclk;
  logic unit_enable;
  logic suspended;
  logic [2:0] queue_count;
  logic       queue_valid;
  logic       tail_valid;
  logic       length_settle;
  logic       abandon_due;

  // the clock runs during reset, so that a simulation started with the reset already low
  // still clears the registers behind the gate
  assign unit_enable = !rst_n | accept | in_valid | tail_valid | length_settle | queue_valid | (suspended & (tick | reclaim | abandon_due));

  mmrx_clock_gate u_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic in_clk;

  mmrx_clock_gate u_in_gate (
    .clk     (gclk),
    .enable  (accept | !rst_n),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sop <= 1'b0;
      in_eop <= 1'b0;
      in_err <= 1'b0;
      in_bytes <= 2'd0;
      in_size <= 4'd0;
    end else begin
      in_sop <= rx_sop;
      in_eop <= rx_eop;
      in_err <= rx_err;
      in_bytes <= rx_bytes;
      in_size <= rx_size;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= rx_aligned;
  end

  // frame state
  logic                   packet_live;
  logic                   packet_express;
  logic                   held_valid;
  logic [31:0]            held;
  logic [31:0]            crc;
  logic [31:0]            saved_crc;
  logic [LEN_W-1:0]       length_express;
  logic [LEN_W-1:0]       length_preempt;
  logic [VL_W-1:0]        vl_express;
  logic [VL_W-1:0]        vl_preempt;
  logic [1:0]             preempt_state;
  logic [1:0]             frame_number;
  logic [1:0]             fragment_count;
  logic                   preempted;
  logic [7:0]             idle_ticks;
  logic [QUEUE_DEPTH-1:0][EVENT_W-1:0] queue;

  // sop word decode
  logic [7:0] smd;
  logic [7:0] count_code;
  logic       smd_e;
  logic       smd_s;
  logic       smd_c;
  logic       smd_verify;
  logic [1:0] smd_number;
  logic       count_known;
  logic [1:0] count_number;

  assign smd = in_data[7:0];
  assign count_code = in_data[15:8];
  assign smd_e = smd == SMD_E;
  assign smd_s = (smd == SMD_S0) | (smd == SMD_S1) | (smd == SMD_S2) | (smd == SMD_S3);
  assign smd_c = (smd == SMD_C0) | (smd == SMD_C1) | (smd == SMD_C2) | (smd == SMD_C3);
  assign smd_verify = (smd == SMD_V) | (smd == SMD_R);
  assign count_known = (count_code == SMD_S0) | (count_code == SMD_S1) | (count_code == SMD_S2) | (count_code == SMD_S3);

  always_comb begin
    smd_number = 2'd0;
    if ((smd == SMD_S1) | (smd == SMD_C1)) begin
      smd_number = 2'd1;
    end
    if ((smd == SMD_S2) | (smd == SMD_C2)) begin
      smd_number = 2'd2;
    end
    if ((smd == SMD_S3) | (smd == SMD_C3)) begin
      smd_number = 2'd3;
    end
  end

  always_comb begin
    count_number = 2'd0;
    if (count_code == SMD_S1) begin
      count_number = 2'd1;
    end
    if (count_code == SMD_S2) begin
      count_number = 2'd2;
    end
    if (count_code == SMD_S3) begin
      count_number = 2'd3;
    end
  end

  // crc over 1 to 4 bytes
  // the bytes are in the top lanes, so one four-byte matrix serves every count
  logic [31:0] crc_part;
  logic [31:0] crc_aligned;
  logic [31:0] crc_shifted;
  logic [31:0] crc_update;
  logic        fcs_good;
  logic        mcrc_good;

  always_comb begin
    crc_part = 32'd0;
    crc_shifted = 32'd0;
    if (in_size[0]) begin
      crc_part = crc_part | {crc[7:0], 24'd0};
      crc_shifted = crc_shifted | {8'd0, crc[31:8]};
    end
    if (in_size[1]) begin
      crc_part = crc_part | {crc[15:0], 16'd0};
      crc_shifted = crc_shifted | {16'd0, crc[31:16]};
    end
    if (in_size[2]) begin
      crc_part = crc_part | {crc[23:0], 8'd0};
      crc_shifted = crc_shifted | {24'd0, crc[31:24]};
    end
    if (in_size[3]) begin
      crc_part = crc_part | crc;
    end
  end

  assign crc_aligned = crc_part ^ in_data;

  for (genvar row = 0; row < 32; row++) begin : g_crc
    assign crc_update[row] = (^(crc_aligned & CRC_ROWS[row])) ^ crc_shifted[row];
  end

  assign fcs_good = crc_update == FCS_RESIDUE;
  assign mcrc_good = crc_update == MCRC_RESIDUE;

  // last four bytes of the mpacket, formed at its eop word
  logic [31:0] tail_word;

  always_comb begin
    tail_word = in_data;
    if (in_size[0]) begin
      tail_word = tail_word | {8'd0, held[31:8]};
    end
    if (in_size[1]) begin
      tail_word = tail_word | {16'd0, held[31:16]};
    end
    if (in_size[2]) begin
      tail_word = tail_word | {24'd0, held[31:24]};
    end
  end

  // lengths of the open class
  logic [LEN_W-1:0] length_now;
  logic [2:0]       head_count;
  logic [3:0]       head_added;
  logic [LEN_W-1:0] head_length;
  logic [LEN_W-1:0] end_length;
  logic [3:0]       over_express;
  logic [3:0]       over_preempt;
  logic             over_head;
  logic             over_end;
  logic             runt;
  logic             short_packet;

  assign length_now = packet_express ? length_express : length_preempt;
  assign head_count = in_eop ? ({1'b0, in_bytes} + 3'd1) : 3'd4;
  assign head_added = held_valid ? {1'b0, head_count} : 4'd0;
  assign head_length = length_now + LEN_W'(head_added);
  assign end_length = length_now + LEN_W'(head_added) + LEN_W'(4);
  assign over_end = end_length > LEN_W'(MAX_FRAME);
  assign runt = end_length < LEN_W'(MIN_FRAME);
  assign short_packet = ~held_valid & (in_bytes != 2'd3);

  // bit k: k + 1 more bytes pass the limit
  // the flags are registered in the cycle after a length changes, which is before the next word can come
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      over_express <= 4'd0;
      over_preempt <= 4'd0;
    end else if (length_settle) begin
      for (int count = 0; count < 4; count++) begin
        over_express[count] <= length_express > LEN_W'(MAX_FRAME - count - 1);
        over_preempt[count] <= length_preempt > LEN_W'(MAX_FRAME - count - 1);
      end
    end
  end

  assign over_head = held_valid & (|(in_size & (packet_express ? over_express : over_preempt)));

  // abandon timer
  // the count is compared as registered, so the drop follows the tick that reaches the limit by a cycle
  assign suspended = (preempt_state == STATE_ACTIVE) & ~(packet_live & ~packet_express);
  assign abandon_due = (abandon_ticks != 8'd0) & (idle_ticks >= abandon_ticks);

  // word and event decisions
  logic                   sop_word;
  logic                   data_word;
  logic                   pass_head;
  logic [PUSH_SLOTS-1:0]  push_valid;
  logic [PUSH_SLOTS-1:0][EVENT_W-1:0] push_event;
  logic                   packet_live_next;
  logic                   packet_express_next;
  logic                   held_valid_next;
  logic                   held_load;
  logic [31:0]            held_next;
  logic                   tail_valid_next;
  logic                   crc_load;
  logic [31:0]            crc_next;
  logic                   saved_load;
  logic                   length_load;
  logic [LEN_W-1:0]       length_next;
  logic                   start_frame;
  logic [1:0]             preempt_state_next;
  logic [1:0]             frame_number_next;
  logic [1:0]             fragment_count_next;
  logic                   preempted_next;
  logic [7:0]             idle_ticks_next;
  logic [1:0]             state_after_close;
  logic                   new_live;
  logic                   new_express;

  assign sop_word = in_valid & in_sop;
  assign data_word = in_valid & ~in_sop & packet_live;

  always_comb begin
    push_valid = '0;
    push_event = '0;
    pass_head = 1'b0;
    packet_live_next = packet_live;
    packet_express_next = packet_express;
    held_valid_next = held_valid;
    held_load = 1'b0;
    held_next = in_data;
    tail_valid_next = 1'b0;
    crc_load = 1'b0;
    crc_next = crc_update;
    saved_load = 1'b0;
    length_load = 1'b0;
    length_next = head_length;
    start_frame = 1'b0;
    preempt_state_next = preempt_state;
    frame_number_next = frame_number;
    fragment_count_next = fragment_count;
    preempted_next = preempted;
    idle_ticks_next = idle_ticks;
    state_after_close = preempt_state;
    new_live = 1'b0;
    new_express = 1'b0;

    // suspended preemptable frame
    // The drop takes the last push slot, so an express word's end event of the same cycle leaves
    // first. That end starts the flush of a last line whose deadline counts from the FCS word.
    if (suspended & ~sop_word) begin
      if (reclaim | abandon_due) begin
        push_valid[3] = 1'b1;
        push_event[3] = {1'b0, EV_DROP, CNT_ABANDON};
        preempt_state_next = STATE_DISCARD;
      end else if (tick & (idle_ticks != 8'hFF)) begin
        idle_ticks_next = idle_ticks + 8'd1;
      end
    end

    // smd word
    if (sop_word) begin
      held_valid_next = 1'b0;
      packet_live_next = 1'b0;
      if (packet_live) begin
        push_valid[0] = 1'b1;
        push_event[0] = {packet_express, EV_DROP, CNT_RXERR};
        if (~packet_express) begin
          state_after_close = STATE_DISCARD;
          preempt_state_next = STATE_DISCARD;
        end
      end
      if (smd_e) begin
        new_live = 1'b1;
        new_express = 1'b1;
        start_frame = 1'b1;
        crc_load = 1'b1;
        crc_next = CRC_PRESET;
        push_valid[2] = 1'b1;
        push_event[2] = {1'b1, EV_START, CNT_ACCEPT};
      end else if (smd_s) begin
        if (state_after_close == STATE_ACTIVE) begin
          push_valid[1] = 1'b1;
          push_event[1] = {1'b0, EV_DROP, CNT_SMD};
        end
        new_live = 1'b1;
        start_frame = 1'b1;
        crc_load = 1'b1;
        crc_next = CRC_PRESET;
        preempt_state_next = STATE_ACTIVE;
        frame_number_next = smd_number;
        fragment_count_next = 2'd0;
        preempted_next = 1'b0;
        idle_ticks_next = 8'd0;
        push_valid[2] = 1'b1;
        push_event[2] = {1'b0, EV_START, CNT_ACCEPT};
      end else if (smd_c) begin
        if (state_after_close == STATE_ACTIVE) begin
          if (count_known & (smd_number == frame_number) & (count_number == fragment_count)) begin
            new_live = 1'b1;
            crc_load = 1'b1;
            crc_next = saved_crc;
            preempted_next = 1'b1;
            fragment_count_next = fragment_count + 2'd1;
          end else begin
            push_valid[1] = 1'b1;
            push_event[1] = {1'b0, EV_DROP, CNT_SMD};
            preempt_state_next = STATE_DISCARD;
          end
        end else if (state_after_close == STATE_IDLE) begin
          push_valid[1] = 1'b1;
          push_event[1] = {1'b0, EV_COUNT, CNT_SMD};
        end
      end else if (smd_verify) begin
        push_valid[1] = 1'b1;
        push_event[1] = {1'b0, EV_COUNT, CNT_VERIFY};
      end else begin
        push_valid[1] = 1'b1;
        push_event[1] = {1'b0, EV_COUNT, CNT_SMD};
      end

      // an smd word with err or eop leaves no frame bytes
      if (new_live) begin
        packet_express_next = new_express;
        if (in_err | in_eop) begin
          push_valid[3] = 1'b1;
          push_event[3] = {new_express, EV_DROP, in_err ? CNT_RXERR : CNT_CRC};
          if (~new_express) begin
            preempt_state_next = STATE_DISCARD;
          end
        end else begin
          packet_live_next = 1'b1;
        end
      end
    end

    // frame words
    if (data_word) begin
      if (in_err) begin
        packet_live_next = 1'b0;
        push_valid[0] = 1'b1;
        push_event[0] = {packet_express, EV_DROP, CNT_RXERR};
        if (~packet_express) begin
          preempt_state_next = STATE_DISCARD;
        end
      end else if (over_head) begin
        packet_live_next = 1'b0;
        push_valid[0] = 1'b1;
        push_event[0] = {packet_express, EV_DROP, CNT_OVERSIZE};
        if (~packet_express) begin
          preempt_state_next = STATE_DISCARD;
        end
      end else if (~in_eop) begin
        pass_head = held_valid;
        length_load = held_valid;
        held_valid_next = 1'b1;
        held_load = 1'b1;
        crc_load = 1'b1;
      end else begin
        pass_head = held_valid;
        held_load = 1'b1;
        held_next = tail_word;
        length_load = 1'b1;
        length_next = (mcrc_good & ~packet_express) ? head_length : end_length;
        packet_live_next = 1'b0;
        held_valid_next = 1'b0;
        if (short_packet) begin
          push_valid[0] = 1'b1;
          push_event[0] = {packet_express, EV_DROP, CNT_CRC};
          if (~packet_express) begin
            preempt_state_next = STATE_DISCARD;
          end
        end else if (fcs_good) begin
          if (over_end) begin
            push_valid[0] = 1'b1;
            push_event[0] = {packet_express, EV_DROP, CNT_OVERSIZE};
            if (~packet_express) begin
              preempt_state_next = STATE_DISCARD;
            end
          end else if (runt) begin
            push_valid[0] = 1'b1;
            push_event[0] = {packet_express, EV_DROP, CNT_RUNT};
            if (~packet_express) begin
              preempt_state_next = STATE_IDLE;
            end
          end else begin
            push_valid[0] = 1'b1;
            push_event[0] = {packet_express, EV_END, CNT_ACCEPT};
            tail_valid_next = 1'b1;
            if (~packet_express) begin
              preempt_state_next = STATE_IDLE;
            end
          end
        end else if (mcrc_good & ~packet_express) begin
          saved_load = 1'b1;
          idle_ticks_next = 8'd0;
        end else begin
          push_valid[0] = 1'b1;
          push_event[0] = {packet_express, EV_DROP, CNT_CRC};
          if (~packet_express) begin
            preempt_state_next = STATE_DISCARD;
          end
        end
      end
    end
  end

  // vl id from frame bytes 4 and 5
  logic [VL_W-1:0] vl_now;
  logic [VL_W-1:0] vl_next;

  assign vl_now = packet_express ? vl_express : vl_preempt;

  always_comb begin
    vl_next = vl_now;
    for (int index = 0; index < 4; index++) begin
      if (index < int'(head_count)) begin
        if (length_now == LEN_W'(4 - index)) begin
          vl_next[15:8] = held[8*index +: 8];
        end
        if (length_now == LEN_W'(5 - index)) begin
          vl_next[7:0] = held[8*index +: 8];
        end
      end
    end
  end

  // frame registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      packet_live <= 1'b0;
      packet_express <= 1'b0;
      held_valid <= 1'b0;
      tail_valid <= 1'b0;
      preempt_state <= STATE_IDLE;
      frame_number <= 2'd0;
      fragment_count <= 2'd0;
      preempted <= 1'b0;
      idle_ticks <= 8'd0;
      length_settle <= 1'b0;
    end else begin
      packet_live <= packet_live_next;
      packet_express <= packet_express_next;
      held_valid <= held_valid_next;
      tail_valid <= tail_valid_next;
      preempt_state <= preempt_state_next;
      frame_number <= frame_number_next;
      fragment_count <= fragment_count_next;
      preempted <= preempted_next;
      idle_ticks <= idle_ticks_next;
      length_settle <= start_frame | length_load;
    end
  end

  // leaf gates of the wide registers
  logic held_clk;
  logic crc_clk;
  logic saved_clk;
  logic express_clk;
  logic preempt_clk;
  logic express_load;
  logic preempt_load;

  assign express_load = (start_frame & new_express) | (length_load & packet_express);
  assign preempt_load = (start_frame & ~new_express) | (length_load & ~packet_express);

  mmrx_clock_gate u_held_gate (
    .clk     (gclk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  mmrx_clock_gate u_crc_gate (
    .clk     (gclk),
    .enable  (crc_load),
    .scan_en (scan_en),
    .gclk    (crc_clk)
  );

  mmrx_clock_gate u_saved_gate (
    .clk     (gclk),
    .enable  (saved_load),
    .scan_en (scan_en),
    .gclk    (saved_clk)
  );

  mmrx_clock_gate u_express_gate (
    .clk     (gclk),
    .enable  (express_load),
    .scan_en (scan_en),
    .gclk    (express_clk)
  );

  mmrx_clock_gate u_preempt_gate (
    .clk     (gclk),
    .enable  (preempt_load),
    .scan_en (scan_en),
    .gclk    (preempt_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= held_next;
  end

  always_ff @(posedge crc_clk) begin
    crc <= crc_next;
  end

  always_ff @(posedge saved_clk) begin
    saved_crc <= tail_word ^ MCRC_TO_CONTEXT;
  end

  always_ff @(posedge express_clk) begin
    length_express <= start_frame ? '0 : length_next;
    vl_express <= start_frame ? '0 : vl_next;
  end

  always_ff @(posedge preempt_clk) begin
    length_preempt <= start_frame ? '0 : length_next;
    vl_preempt <= start_frame ? '0 : vl_next;
  end

  // event queue
  // one smd word can raise four events, so they are queued and leave one per cycle
  logic [2:0]            queue_count_next;
  logic [QUEUE_DEPTH-1:0][EVENT_W-1:0] queue_next;
  logic                  queue_overflow;
  logic [2:0]            queue_base;
  logic [PUSH_SLOTS-1:0][2:0] push_place;
  logic [2:0]            push_total;

  // entries left after this cycle's pop, then each pushed event takes the next place in slot order
  assign queue_base = queue_valid ? queue_count - 3'd1 : 3'd0;

  assign push_place[0] = queue_base;
  assign push_place[1] = queue_base + 3'(push_valid[0]);
  assign push_place[2] = queue_base + 3'(push_valid[0]) + 3'(push_valid[1]);
  assign push_place[3] = queue_base + 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]);
  assign push_total = push_place[3] + 3'(push_valid[3]);

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_next[index] = (index < QUEUE_DEPTH - 1) ? queue[(index + 1) % QUEUE_DEPTH] : queue[index];
      for (int slot = 0; slot < PUSH_SLOTS; slot++) begin
        if (push_valid[slot] & (push_place[slot] == 3'(index))) begin
          queue_next[index] = push_event[slot];
        end
      end
    end
    queue_overflow = push_total > 3'(QUEUE_DEPTH);
    queue_count_next = queue_overflow ? 3'(QUEUE_DEPTH) : push_total;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_valid <= 1'b0;
      queue <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_valid <= queue_count_next != 3'd0;
      queue <= queue_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(queue_overflow === 1'b1))
    else $error("mmrx_rx: event queue overflow");

  // outputs
  assign word_valid = tail_valid | (data_word & pass_head);
  assign word_express = packet_express;
  assign word_count = tail_valid ? 3'd4 : head_count;
  assign word_data = held;

  assign ev_valid = queue_valid;
  assign ev_express = queue[0][6];
  assign ev_kind = queue[0][5:4];
  assign ev_cause = queue[0][3:0];
  assign ev_length = ev_express ? length_express : length_preempt;
  assign ev_vl = ev_express ? vl_express : vl_preempt;
  assign ev_preempted = ~ev_express & preempted;

endmodule
