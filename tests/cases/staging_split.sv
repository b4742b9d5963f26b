module mmrx_staging_split #(
  parameter integer PACE = 2,
  parameter integer START_GAP = 9,
  parameter integer PACKET_GAP = 11,
  parameter integer START_SPACING = 8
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

  input  logic [7:0]       probe_valid,
  input  logic [7:0]       probe_express,
  input  logic [7:0][2:0]  probe_count,

  output logic [7:0][12:0] broken,
  output logic [7:0]       overrun,
  output logic [7:0]       lost_at_start,
  output logic [7:0]       lost_at_drop,
  output logic [7:0]       lemma_broken,
  output logic [7:0]       exposed,
  output logic [7:0]       holding,
  output logic [7:0]       served,
  output logic [7:0]       local_broken,
  output logic [1:0]       arbiter_broken
);

  // receiver rules and staging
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
    mmrx_receiver_rules #(
      .PACE          (PACE),
      .START_GAP     (START_GAP),
      .PACKET_GAP    (PACKET_GAP),
      .START_SPACING (START_SPACING)
    ) u_rules (
      .clk          (clk),
      .rst_n        (rst_n),
      .word_valid   (word_valid[link]),
      .word_express (word_express[link]),
      .word_count   (word_count[link]),
      .ev_valid     (ev_valid[link]),
      .ev_express   (ev_express[link]),
      .ev_kind      (ev_kind[link]),
      .broken       (broken[link])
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

    // A state is exposed when some input that the rules allow in this cycle would lose a line: a start
    // or drop in place of this cycle's event, or a word in place of this cycle's word with no event.
    // Every state of a run without loss is unexposed, since the run could take that input instead, so
    // the checker may prove this stronger condition, which an induction can use at earlier steps.
    // The word probe is a word of four bytes of each class in turn, since a class that may take a word
    // may take one of four bytes, and it moves a line whenever a shorter word does.
    logic [1:0] start_allowed;
    logic [1:0] probe_allowed;
    logic [1:0] probe_moves;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_probe
      assign start_allowed[class_index] = !g_link[link].u_rules.open[class_index]
                                       && (g_link[link].u_rules.since_class[class_index] >= 4'(START_GAP))
                                       && (g_link[link].u_rules.since_start >= 4'(START_SPACING))
                                       && (g_link[link].u_rules.since_word >= 4'(START_GAP))
                                       && ((class_index == 1) || !g_link[link].u_rules.open[1]);
      assign probe_allowed[class_index] = g_link[link].u_rules.open[class_index]
                                       && ((g_link[link].u_rules.since_word >= 4'(PACKET_GAP))
                                           || ((g_link[link].u_rules.since_word >= 4'd2) && !g_link[link].u_rules.last_pair
                                               && !g_link[link].u_rules.last_partial
                                               && (g_link[link].u_rules.last_class == 1'(class_index))));
      assign probe_moves[class_index] = !g_link[link].u_stage.dead[class_index]
                                     && (g_link[link].u_stage.complete[class_index] || (g_link[link].u_stage.offset[class_index] > 4'd12));
    end

    // A last line of a closed class that is not granted in a cycle in which a start was allowed, and that
    // is still not granted in the next cycle, would meet a drop that follows that start.
    logic threat;
    logic last_held;

    assign last_held = g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last && req_valid[link] && !grant[link];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        threat <= 1'b0;
      end else begin
        threat <= last_held && start_allowed[g_link[link].u_stage.full_express]
               && (!ev_valid[link] || (ev_kind[link] == 2'd3)
                   || ((ev_kind[link] == 2'd1) && (ev_express[link] != g_link[link].u_stage.full_express)));
      end
    end

    assign exposed[link] = |(start_allowed & (g_link[link].u_stage.flush | parked))
                        || (threat && last_held)
                        || |(g_link[link].u_rules.open & g_link[link].u_stage.flush)
                        || (g_link[link].u_rules.open[g_link[link].u_stage.full_express] && g_link[link].u_stage.full_valid
                            && g_link[link].u_stage.full_last && req_valid[link] && !grant[link])
                        || ((|(probe_allowed & probe_moves)) && g_link[link].u_stage.full_valid && req_valid[link]
                            && !grant[link] && g_link[link].u_stage.side_valid);

    // cycles that a parked word and each flush have waited
    logic [4:0] side_age;
    logic [1:0][4:0] flush_age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        side_age <= 5'd0;
        flush_age <= '0;
      end else begin
        side_age <= g_link[link].u_stage.side_valid ? ((side_age == 5'd31) ? 5'd31 : side_age + 5'd1) : 5'd0;
        for (int class_index = 0; class_index < 2; class_index++) begin
          flush_age[class_index] <= g_link[link].u_stage.flush[class_index]
                                    ? ((flush_age[class_index] == 5'd31) ? 5'd31 : flush_age[class_index] + 5'd1) : 5'd0;
        end
      end
    end

    // a flush waits from its frame's last word on
    logic [1:0] flush_since;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_age
      assign flush_since[class_index] = g_link[link].u_stage.flush[class_index]
                                     && (g_link[link].u_rules.since_class[class_index]
                                         != ((flush_age[class_index] >= 5'd14) ? 4'd15 : 4'(flush_age[class_index] + 5'd1)));
    end

    // cycles since each class's last start
    logic [1:0][5:0] class_age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        class_age <= {6'd63, 6'd63};
      end else begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          if (g_link[link].u_rules.start_now[class_index]) begin
            class_age[class_index] <= 6'd1;
          end else if (class_age[class_index] != 6'd63) begin
            class_age[class_index] <= class_age[class_index] + 6'd1;
          end
        end
      end
    end

    // words since a start come at most one in two cycles, but for a frame's last pair
    logic [1:0] count_broken;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_count
      assign count_broken[class_index] = g_link[link].u_rules.open[class_index] && (class_age[class_index] != 6'd63)
                                      && (({1'b0, g_link[link].u_rules.class_words[class_index]} > ({1'b0, class_age[class_index]} + 7'd1) / 7'd2 + 7'(g_link[link].u_rules.last_pair))
                                          || ((g_link[link].u_rules.class_words[class_index] != 5'd0)
                                              && ({2'b00, g_link[link].u_rules.since_class[class_index]} > class_age[class_index]))
                                          || ((g_link[link].u_rules.class_words[class_index] == 5'd0)
                                              && (g_link[link].u_rules.since_class[class_index] != 4'd15)
                                              && ({2'b00, g_link[link].u_rules.since_class[class_index]} < class_age[class_index])));
    end

    // bytes of the open frame against the stage's lines and fill
    logic [1:0] bytes_broken;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_bytes
      logic [11:0] stage_bytes;

      assign stage_bytes = 12'd16 * ((g_link[link].u_stage.slot[class_index] == 7'd0) ? 12'd0 : 12'(g_link[link].u_stage.slot[class_index]) - 12'd1)
                        + (g_link[link].u_stage.complete[class_index] ? 12'd16 : 12'd0)
                        + 12'(g_link[link].u_stage.offset[class_index]);
      assign bytes_broken[class_index] = (g_link[link].u_rules.open[class_index] || g_link[link].u_stage.flush[class_index])
                                      && !g_link[link].u_stage.dead[class_index]
                                      && ((stage_bytes != 12'(g_link[link].u_rules.class_length[class_index]))
                                          || (g_link[link].u_rules.class_length[class_index] > 11'd1604)
                                          || (g_link[link].u_stage.flush[class_index]
                                              && (g_link[link].u_rules.class_length[class_index] < 11'd64)));
    end

    assign holding[link] = g_link[link].u_stage.full_valid || g_link[link].u_stage.side_valid
                        || (|g_link[link].u_stage.flush) || (|g_link[link].u_stage.complete);

    // a dropped class has no open frame, and the request register never holds a line of a dropped frame
    logic [1:0] class_broken;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_lemma
      // a fill line holding bytes past a complete line has its next word parked, a parked word follows a
      // complete line, and a dead class holds nothing
      assign class_broken[class_index] =
          (g_link[link].u_stage.complete[class_index] && (g_link[link].u_stage.offset[class_index] != 4'd0) && !parked[class_index])
       || (parked[class_index] && !g_link[link].u_stage.complete[class_index])
       || (g_link[link].u_stage.dead[class_index]
           && (g_link[link].u_stage.complete[class_index] || (g_link[link].u_stage.offset[class_index] != 4'd0)
               || g_link[link].u_stage.flush[class_index] || parked[class_index]));
    end

    assign lemma_broken[link] = |(frame_dead[2 * link +: 2] & g_link[link].u_rules.open)
                             || (g_link[link].u_stage.full_valid && frame_dead[2 * link + 32'(g_link[link].u_stage.full_express)])
                             || (|class_broken);

    // registers of the staging unit against the rules' view of the link
    // Slot 1 is never used, a full line that is not the last is followed in its class by the next slot,
    // and a closed class holds bytes only while its last line waits to be flushed.
    logic       full_class;
    logic [6:0] full_slot_next;
    logic [1:0] local_class_broken;

    assign full_class = g_link[link].u_stage.full_express;
    assign full_slot_next = (g_link[link].u_stage.full_slot == 7'd0) ? 7'd2 : g_link[link].u_stage.full_slot + 7'd1;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_local
      assign local_class_broken[class_index] =
          (g_link[link].u_stage.slot[class_index] == 7'd1)
       || (!g_link[link].u_rules.open[class_index] && !g_link[link].u_stage.flush[class_index]
           && (g_link[link].u_stage.complete[class_index] || (g_link[link].u_stage.offset[class_index] != 4'd0)))
       || (g_link[link].u_stage.flush[class_index] && g_link[link].u_stage.dead[class_index])
       || (g_link[link].u_stage.flush[class_index] && g_link[link].u_rules.open[class_index])
       || (g_link[link].u_rules.open[class_index] && (g_link[link].u_rules.class_words[class_index] == 5'd0)
           && ((g_link[link].u_stage.offset[class_index] != 4'd0) || g_link[link].u_stage.complete[class_index]
               || (g_link[link].u_stage.slot[class_index] != 7'd0) || parked[class_index]
               || (g_link[link].u_stage.full_valid && !g_link[link].u_stage.full_last
                   && (g_link[link].u_stage.full_express == 1'(class_index)))))
       || (parked[class_index] && (g_link[link].u_stage.dead[class_index]
                                   || !(g_link[link].u_rules.open[class_index] || g_link[link].u_stage.flush[class_index])));
    end

    // the link's start count against the class start ages, and a parked word without a request
    // only in the cycle after a word that did not move
    logic [5:0] start_age;
    logic       start_broken;

    assign start_age = (class_age[0] < class_age[1]) ? class_age[0] : class_age[1];
    assign start_broken = (g_link[link].u_rules.since_start != ((start_age >= 6'd15) ? 4'd15 : start_age[3:0]))
                       || (g_link[link].u_stage.side_valid && !g_link[link].u_stage.full_valid
                           && (g_link[link].u_rules.since_word != 4'd1));

    // a last line in the request register is alone in its class, since its class stays closed until
    // the line leaves
    logic alone_broken;

    assign alone_broken = g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last
                       && (g_link[link].u_stage.flush[full_class] || parked[full_class]
                           || g_link[link].u_stage.complete[full_class]
                           || (((g_link[link].u_stage.offset[full_class] != 4'd0) || g_link[link].u_rules.open[full_class])
                               && req_valid[link] && !grant[link]));

    // waits behind the request register, counted against the urgent wait of the request
    // A parked word makes the request urgent from the cycle after it parks, a parked word of a class
    // whose flush is pending is that frame's last word, and a flush whose line ahead was unparked
    // after the flush began has waited at most a parked word's wait longer than that line.
    logic [4:0] req_age;
    logic [3:0] req_urgent_wait;
    logic       wait_broken;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_age <= 5'd0;
      end else if (g_link[link].u_stage.full_load) begin
        req_age <= 5'd0;
      end else if (g_link[link].u_stage.full_valid) begin
        req_age <= (req_age == 5'd31) ? 5'd31 : req_age + 5'd1;
      end else begin
        req_age <= 5'd0;
      end
    end

    assign req_urgent_wait = g_link[link].u_stage.full_slot[0] ? g_arbiter_check[1].g_wait[link].urgent_wait
                                                               : g_arbiter_check[0].g_wait[link].urgent_wait;
    assign wait_broken =
        (g_link[link].u_stage.side_valid && (side_age > 5'd10))
     || (g_link[link].u_stage.side_valid && req_valid[link]
         && ({1'b0, side_age} > {2'b00, req_urgent_wait} + 6'd1))
     || (g_link[link].u_stage.side_valid && g_link[link].u_stage.flush[g_link[link].u_stage.side_class]
         && (side_age != flush_age[g_link[link].u_stage.side_class]))
     || (req_valid[link] && !g_link[link].u_stage.full_last
         && g_link[link].u_stage.flush[full_class] && (req_age >= flush_age[full_class])
         && ({1'b0, flush_age[full_class]} > {2'b00, req_urgent_wait} + 6'd1))
     || (req_valid[link] && !g_link[link].u_stage.full_last
         && g_link[link].u_stage.flush[full_class] && (req_age < flush_age[full_class])
         && (({1'b0, flush_age[full_class]} > {1'b0, req_age} + 6'd11)
             || ({1'b0, req_age} > {2'b00, req_urgent_wait} + 6'd1)))
     || (req_valid[link] && g_link[link].u_stage.flush[!full_class] && (req_age >= flush_age[!full_class])
         && ({1'b0, flush_age[!full_class]} > {2'b00, req_urgent_wait} + 6'd1))
     || (req_valid[link] && g_link[link].u_stage.flush[!full_class] && (req_age < flush_age[!full_class])
         && ({1'b0, req_age} > {2'b00, req_urgent_wait} + 6'd1));

    // time that each frame has been open, against its bytes and its age since the start
    logic [1:0][10:0] frame_time;
    logic [1:0]       frame_broken;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_time <= '0;
      end else begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          if (g_link[link].u_rules.start_now[class_index]) begin
            frame_time[class_index] <= 11'd1;
          end else if (g_link[link].u_rules.open[class_index] && (frame_time[class_index] != 11'd2047)) begin
            frame_time[class_index] <= frame_time[class_index] + 11'd1;
          end
        end
      end
    end

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_frame
      assign frame_broken[class_index] =
          ((g_link[link].u_rules.open[class_index] || g_link[link].u_stage.flush[class_index])
           && (frame_time[class_index] != 11'd2047)
           && ({2'b00, g_link[link].u_rules.class_length[class_index]}
               > {1'b0, frame_time[class_index], 1'b0} + 13'd4
                 + ((g_link[link].u_rules.last_pair || !g_link[link].u_rules.open[class_index]) ? 13'd4 : 13'd0)))
       || ((class_age[class_index] != 6'd63) && (frame_time[class_index] > {5'd0, class_age[class_index]}));
    end

    // starts of the two classes are a start spacing apart
    logic spacing_broken;

    assign spacing_broken = (class_age[0] != 6'd63) && (class_age[1] != 6'd63)
                         && (((class_age[0] > class_age[1]) ? (class_age[0] - class_age[1]) : (class_age[1] - class_age[0]))
                             < 6'(START_SPACING));

    // an open frame has at most four bytes for each two cycles since its start
    logic [1:0] rate_broken;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_rate
      assign rate_broken[class_index] = g_link[link].u_rules.open[class_index] && (g_link[link].u_rules.class_words[class_index] != 5'd31)
                                     && (g_link[link].u_rules.class_length[class_index]
                                         > {4'd0, g_link[link].u_rules.class_words[class_index], 2'b00});
    end

    // a pending flush belongs to a frame of at least 16 words, which started long before its end
    logic [1:0] ended_broken;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_ended
      assign ended_broken[class_index] = g_link[link].u_stage.flush[class_index] && (class_age[class_index] != 6'd63)
                                      && (class_age[class_index] < {1'b0, flush_age[class_index]} + 6'd16);
    end

    // no preemptable word has come since the open express frame started
    logic express_broken;

    assign express_broken = g_link[link].u_rules.open[1] && (g_link[link].u_rules.since_class[0] != 4'd15)
                         && ({7'd0, g_link[link].u_rules.since_class[0]} < frame_time[1]);

    // a flush waits without a request only in the cycle after a word of the other class took the register's turn
    logic idle_flush_broken;

    logic kill_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kill_last <= 1'b0;
      end else begin
        kill_last <= kill_valid[link] || (ev_valid[link] && (ev_kind[link] == 2'd2));
      end
    end

    assign idle_flush_broken = (|g_link[link].u_stage.flush) && !g_link[link].u_stage.full_valid
                            && (g_link[link].u_rules.since_word != 4'd1) && !kill_last;

    // a flushing frame's age is its open time and the flush's wait, and a preemptable frame that
    // started after an express frame started after that frame closed
    logic [1:0] age_broken;
    logic       order_broken;

    logic [1:0][10:0] class_start_age;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        class_start_age <= {11'd2047, 11'd2047};
      end else begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          if (g_link[link].u_rules.start_now[class_index]) begin
            class_start_age[class_index] <= 11'd1;
          end else if (class_start_age[class_index] != 11'd2047) begin
            class_start_age[class_index] <= class_start_age[class_index] + 11'd1;
          end
        end
      end
    end

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_age_sum
      assign age_broken[class_index] = (g_link[link].u_stage.flush[class_index] && (class_start_age[class_index] != 11'd2047)
                                        && (flush_age[class_index] != 5'd31)
                                        && ({1'b0, class_start_age[class_index]} != {1'b0, frame_time[class_index]} + {7'd0, flush_age[class_index]}))
                                    || (g_link[link].u_rules.open[class_index] && (class_start_age[class_index] != 11'd2047)
                                        && (class_start_age[class_index] != frame_time[class_index]))
                                    || ((class_start_age[class_index] != 11'd2047) && (frame_time[class_index] > class_start_age[class_index]))
                                    || ((class_age[class_index] != 6'd63) && (class_start_age[class_index] != {5'd0, class_age[class_index]}))
                                    || ((class_age[class_index] == 6'd63) && (class_start_age[class_index] < 11'd63));
    end

    assign order_broken = ((class_start_age[0] < class_start_age[1]) && (class_start_age[1] != 11'd2047)
                           && ({1'b0, class_start_age[0]} + {1'b0, frame_time[1]} > {1'b0, class_start_age[1]}))
                       || (g_link[link].u_rules.open[1] && (frame_time[1] != 11'd2047) && (class_start_age[0] < frame_time[1]))
                       || (g_link[link].u_stage.flush[1] && (flush_age[1] != 5'd31) && (frame_time[1] != 11'd2047)
                           && (class_start_age[0] != 11'd2047)
                           && ({1'b0, class_start_age[0]} > {7'd0, flush_age[1]})
                           && ({1'b0, class_start_age[0]} < {1'b0, frame_time[1]} + {7'd0, flush_age[1]}));

    // words of the other class come a packet gap after a flushing frame's last word
    logic [1:0] gap_broken;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_gap
      assign gap_broken[class_index] = g_link[link].u_stage.flush[class_index] && (flush_age[class_index] != 5'd31)
                                    && (g_link[link].u_rules.since_class[!class_index] != 4'd15)
                                    && ({1'b0, g_link[link].u_rules.since_class[!class_index]} <= flush_age[class_index])
                                    && ({1'b0, g_link[link].u_rules.since_class[!class_index]} + 5'(PACKET_GAP)
                                        > flush_age[class_index] + 5'd1);
    end

    // a last line meets an open frame of its class only in the cycle after the start, when it is granted
    logic young_broken;

    assign young_broken = g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last
                       && g_link[link].u_rules.open[full_class] && (frame_time[full_class] > 11'd1);

    // a flush has left when its class may start again, since a start there would meet it, and the
    // other class has not started since the end
    logic late_flush_broken;

    assign late_flush_broken = (g_link[link].u_stage.flush[0] && (g_link[link].u_rules.since_class[0] > 4'(START_GAP - 1)))
                            || (g_link[link].u_stage.flush[1] && (g_link[link].u_rules.since_class[1] > 4'(START_GAP - 1)))
                            || (g_link[link].u_stage.flush[0] && (class_age[1] <= {1'b0, flush_age[0]} + 6'd1))
                            || (g_link[link].u_stage.flush[1] && (class_age[0] <= {1'b0, flush_age[1]} + 6'd1));

    // The line in the request register entered it at or after the link's last grant, and one that entered
    // as a line of its class left follows that line in the class. An express last line does not enter as
    // a preemptable line leaves, since no preemptable line waits there while an express flush is pending.
    // A last line leaves at the latest in the cycle after its class starts again (a start without words
    // since), and the class of a granted line keeps its slot count until the class starts again.
    logic [2:0] grant_age;
    logic       granted_express;
    logic       granted_last;
    logic [6:0] granted_slot;
    logic       kept_load_broken;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grant_age <= 3'd7;
        granted_express <= 1'b0;
        granted_last <= 1'b0;
        granted_slot <= 7'd0;
      end else if (grant[link]) begin
        grant_age <= 3'd0;
        granted_express <= g_link[link].u_stage.full_express;
        granted_last <= g_link[link].u_stage.full_last;
        granted_slot <= g_link[link].u_stage.full_slot;
      end else if (grant_age != 3'd7) begin
        grant_age <= grant_age + 3'd1;
      end
    end

    assign served[link] = grant_age != 3'd7;

    assign kept_load_broken = (g_link[link].u_stage.full_valid && (grant_age != 3'd7) && (req_age > {2'b00, grant_age}))
                           || (g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last && full_class && !granted_express
                               && (grant_age != 3'd7) && (req_age == {2'b00, grant_age}))
                           || (granted_last && (grant_age != 3'd7) && (class_age[granted_express] >= {3'd0, grant_age} + 6'd3)
                               && (class_age[granted_express] < {2'b00, g_link[link].u_rules.since_class[granted_express]}))
                           || ((grant_age != 3'd7) && (class_age[granted_express] > {3'd0, grant_age} + 6'd2)
                               && (g_link[link].u_stage.slot[granted_express] == 7'd0))
                           || (g_link[link].u_stage.full_valid && !g_link[link].u_stage.full_last && (grant_age != 3'd7)
                               && (req_age == {2'b00, grant_age}) && (granted_express == full_class) && !granted_last
                               && (g_link[link].u_stage.full_slot != ((granted_slot == 7'd0) ? 7'd2 : granted_slot + 7'd1)));

    // a class's fill line gains at most four bytes for each two cycles after a line of the class leaves
    // it, and four more for a pair of words, and bytes without a word since are those of a word parked
    // at most an urgent wait and a cycle before
    logic [1:0][4:0] move_age;
    logic [1:0]      pace_broken;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        move_age <= '0;
      end else begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          if (g_link[link].u_stage.moved[class_index] || g_link[link].u_stage.flushed[class_index]) begin
            move_age[class_index] <= 5'd0;
          end else if (move_age[class_index] != 5'd31) begin
            move_age[class_index] <= move_age[class_index] + 5'd1;
          end
        end
      end
    end

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_pace
      logic [6:0] fill_bytes;

      assign fill_bytes = (g_link[link].u_stage.complete[class_index] ? 7'd16 : 7'd0) + {3'b000, g_link[link].u_stage.offset[class_index]};
      assign pace_broken[class_index] = (move_age[class_index] != 5'd31)
                                     && ((fill_bytes > 7'd8 + 7'd4 * ((7'(move_age[class_index]) + 7'd1) / 7'd2))
                                         || (({1'b0, g_link[link].u_rules.since_class[class_index]} > move_age[class_index]) && (fill_bytes > 7'd8))
                                         || (({2'b00, g_link[link].u_rules.since_class[class_index]} > {1'b0, move_age[class_index]} + 6'd1)
                                             && (fill_bytes > 7'd4))
                                         || (({2'b00, g_link[link].u_rules.since_class[class_index]} > {1'b0, move_age[class_index]} + 6'd10)
                                             && (fill_bytes != 7'd0)));
    end

    // slots stay below 102, since a frame holds at most 1604 bytes
    logic slot_broken;

    assign slot_broken = (g_link[link].u_stage.full_valid && (g_link[link].u_stage.full_slot > 7'd101))
                      || (g_link[link].u_stage.slot[0] > 7'd101) || (g_link[link].u_stage.slot[1] > 7'd101);

    // a last line entered the request register at the latest when its class might start again, and it
    // holds its class's last slot until the class starts again
    logic last_late_broken;

    assign last_late_broken = (g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last && (req_age != 5'd31)
                               && ({2'b00, g_link[link].u_rules.since_class[full_class]} > {1'b0, req_age} + 6'(START_GAP)))
                           || (g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last
                               && (class_age[full_class] != 6'd1)
                               && (g_link[link].u_stage.full_slot != g_link[link].u_stage.slot[full_class]));

    logic entered_broken;

    // the line in the request register left its class's fill line when it entered, no line of the other
    // class has left since, and a class with lines of its frame gone moved the last of them after its start
    assign entered_broken = (g_link[link].u_stage.full_valid && (req_age != 5'd31) && (move_age[full_class] != req_age))
                         || (g_link[link].u_stage.full_valid && (move_age[!full_class] != 5'd31)
                             && (move_age[!full_class] <= req_age))
                         || ((g_link[link].u_stage.slot[0] != 7'd0) && (class_start_age[0] != 11'd2047)
                             && ({6'd0, move_age[0]} >= class_start_age[0]))
                         || ((g_link[link].u_stage.slot[1] != 7'd0) && (class_start_age[1] != 11'd2047)
                             && ({6'd0, move_age[1]} >= class_start_age[1]));

    // a frame is open in the cycle after its start, a started frame has an open time, and an open frame's
    // start age is its open time, also where the start age has saturated
    logic [1:0] opened_broken;

    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_opened
      assign opened_broken[class_index] = ((class_age[class_index] == 6'd1) && !g_link[link].u_rules.open[class_index])
                                       || (g_link[link].u_rules.open[class_index] && (frame_time[class_index] != 11'd2047)
                                           && (class_start_age[class_index] != frame_time[class_index]))
                                       || ((class_age[class_index] != 6'd63) && (frame_time[class_index] == 11'd0));
    end

    // A preemptable line enters the request register at the latest two cycles after an express frame
    // starts, so no line of an open or flushing express frame has moved while it waits there.
    logic stale_broken;

    assign stale_broken = g_link[link].u_stage.full_valid && !g_link[link].u_stage.full_express
                       && (g_link[link].u_rules.open[1] || g_link[link].u_stage.flush[1])
                       && (g_link[link].u_stage.slot[1] != 7'd0);

    // a line that entered without a word of its class left the parked word's bytes behind it
    logic unparked_broken;

    assign unparked_broken = g_link[link].u_stage.full_valid && !g_link[link].u_stage.full_last
                          && ({2'b00, g_link[link].u_rules.since_class[full_class]} > {1'b0, req_age} + 6'd1)
                          && (class_age[full_class] > {1'b0, req_age} + 6'd1)
                          && !g_link[link].u_stage.complete[full_class] && (g_link[link].u_stage.offset[full_class] == 4'd0);

    // a last line has met no start of its class since its frame's last word, but in the cycle after
    // the start, when it is granted
    logic restart_broken;

    assign restart_broken = g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last
                         && (class_age[full_class] < {2'b00, g_link[link].u_rules.since_class[full_class]})
                         && !(g_link[link].u_rules.open[full_class] && (class_age[full_class] == 6'd1));

    // a last line held past a cycle in which a start of its class was allowed carries the threat, but
    // where the other class's frame may have been dropped in that cycle
    logic threat_broken;

    assign threat_broken = last_held && !threat && (req_age != 5'd0) && g_link[link].u_rules.open[!full_class]
                        && !g_link[link].u_rules.open[full_class]
                        && (g_link[link].u_rules.since_class[full_class] > 4'(START_GAP))
                        && (g_link[link].u_rules.since_word > 4'(START_GAP))
                        && (g_link[link].u_rules.since_start > 4'(START_SPACING))
                        && (full_class || !g_link[link].u_rules.open[1]);

    // An express last line that waited in the request register when its class could start again, 9
    // cycles after its last word, carries the threat from the next cycle on, since no word of the open
    // preemptable frame comes within 11 cycles of that word and no other start has come since. A flush
    // leaves by the eighth cycle, so the line was there then. A start comes 9 cycles or more after the
    // link's word before it.
    logic [1:0][5:0] word_age;
    logic            express_held_broken;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_age <= {6'd63, 6'd63};
      end else begin
        for (int class_index = 0; class_index < 2; class_index++) begin
          if (word_valid[link] && (word_express[link] == 1'(class_index))) begin
            word_age[class_index] <= 6'd1;
          end else if (word_age[class_index] != 6'd63) begin
            word_age[class_index] <= word_age[class_index] + 6'd1;
          end
        end
      end
    end

    assign express_held_broken = (g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last && full_class
                                  && g_link[link].u_rules.open[0] && (word_age[1] >= 6'd11) && (word_age[1] != 6'd63)
                                  && ({1'b0, class_age[0]} + 7'd9 > {1'b0, word_age[1]}))
                              || ((class_age[0] < word_age[0]) && (word_age[0] != 6'd63) && ({1'b0, word_age[0]} < {1'b0, class_age[0]} + 7'(START_GAP)))
                              || ((class_age[0] < word_age[1]) && (word_age[1] != 6'd63) && ({1'b0, word_age[1]} < {1'b0, class_age[0]} + 7'(START_GAP)))
                              || ((class_age[1] < word_age[0]) && (word_age[0] != 6'd63) && ({1'b0, word_age[0]} < {1'b0, class_age[1]} + 7'(START_GAP)))
                              || ((class_age[1] < word_age[1]) && (word_age[1] != 6'd63) && ({1'b0, word_age[1]} < {1'b0, class_age[1]} + 7'(START_GAP)))
                              || ((word_age[0] != 6'd63) && (word_age[0] < 6'd15) && (word_age[0] != {2'b00, g_link[link].u_rules.since_class[0]}))
                              || ((word_age[1] != 6'd63) && (word_age[1] < 6'd15) && (word_age[1] != {2'b00, g_link[link].u_rules.since_class[1]}))
                              || ((g_link[link].u_rules.since_class[0] != 4'd15) && (word_age[0] != {2'b00, g_link[link].u_rules.since_class[0]}))
                              || ((g_link[link].u_rules.since_class[1] != 4'd15) && (word_age[1] != {2'b00, g_link[link].u_rules.since_class[1]}));

    assign local_broken[link] = express_held_broken || threat_broken || restart_broken || unparked_broken || stale_broken || (|opened_broken) || entered_broken || last_late_broken || slot_broken || (|pace_broken) || kept_load_broken || late_flush_broken || young_broken || (|gap_broken) || (|age_broken) || order_broken || idle_flush_broken || express_broken || start_broken || alone_broken || wait_broken || (|rate_broken) || (|ended_broken)
                             || (|frame_broken) || spacing_broken
                             || |(frame_dead[2 * link +: 2] & ~g_link[link].u_stage.dead)
                             || (|local_class_broken)
                             || (g_link[link].u_stage.open_class != g_link[link].u_rules.last_class)
                             || (g_link[link].u_rules.since_class[g_link[link].u_rules.last_class] != g_link[link].u_rules.since_word)
                             || (g_link[link].u_rules.since_class[0] < g_link[link].u_rules.since_word)
                             || (g_link[link].u_rules.since_class[1] < g_link[link].u_rules.since_word)
                             || (g_link[link].u_rules.since_word == 4'd0)
                             || (|flush_since)
                             || (|count_broken)
                             || (|bytes_broken)
                             || (|class_broken)
                             || (g_link[link].u_rules.class_bytes[0] != ((g_link[link].u_rules.class_length[0] > 11'd127) ? 7'd127 : 7'(g_link[link].u_rules.class_length[0])))
                             || (g_link[link].u_rules.class_bytes[1] != ((g_link[link].u_rules.class_length[1] > 11'd127) ? 7'd127 : 7'(g_link[link].u_rules.class_length[1])))
                             || (g_link[link].u_stage.full_valid && g_link[link].u_stage.full_last
                                 && (g_link[link].u_stage.full_slot < 7'd4))
                             || (g_link[link].u_stage.side_valid
                                 && ((g_link[link].u_stage.offset[g_link[link].u_stage.side_class] == 4'd0)
                                     || (g_link[link].u_stage.offset[g_link[link].u_stage.side_class] > 4'd4)))
                             || (g_link[link].u_stage.side_valid
                                 && ({1'b0, g_link[link].u_rules.since_class[g_link[link].u_stage.side_class]} > {1'b0, side_age} + 6'd1))
                             || (g_link[link].u_rules.since_start == 4'd0)
                             || ((g_link[link].u_rules.since_class[!g_link[link].u_rules.last_class] != 4'd15)
                                 && ({1'b0, g_link[link].u_rules.since_class[!g_link[link].u_rules.last_class]}
                                     < {1'b0, g_link[link].u_rules.since_word} + 5'(PACKET_GAP)))
                             || (g_link[link].u_stage.full_valid
                                 && ((g_link[link].u_stage.full_slot == 7'd1)
                                     || g_link[link].u_stage.dead[full_class]
                                     || (!g_link[link].u_stage.full_last
                                         && ((g_link[link].u_stage.slot[full_class] != full_slot_next)
                                             || !(g_link[link].u_rules.open[full_class] || g_link[link].u_stage.flush[full_class])))));
  end

  // the backlog order is transitive, so a bank that is asked for has exactly one oldest candidate
  logic order_cycle;

  always_comb begin
    order_cycle = 1'b0;
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        for (int third = 0; third < 8; third++) begin
          if (u_wrpath.older[first][second] && u_wrpath.older[second][third] && u_wrpath.older[third][first]) begin
            order_cycle = 1'b1;
          end
        end
      end
    end
  end

  // An urgent request is passed over only by urgent requests of older links, and no link becomes
  // older than it while it waits, because it keeps its place. A link served while waiting keeps its
  // place too. The lemma states that, while it keeps its place, it does not ask urgently on that bank
  // again within 7 cycles, so each link passes a wait at most once and the wait ends within 7 cycles.
  for (genvar bank = 0; bank < 2; bank++) begin : g_arbiter_check
    logic [7:0] bank_broken;
    logic [7:0][2:0] kept_age;

    // cycles since each link was last served on this bank with another line ready behind, while it
    // has kept its place since, 7 once it has not
    for (genvar link = 0; link < 8; link++) begin : g_kept
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          kept_age[link] <= 3'd7;
        end else if (u_wrpath.urgent_request[bank][link] && grant[link]) begin
          kept_age[link] <= 3'd0;
        end else if (!u_wrpath.keep[link]) begin
          kept_age[link] <= 3'd7;
        end else if (kept_age[link] != 3'd7) begin
          kept_age[link] <= kept_age[link] + 3'd1;
        end
      end
    end

    for (genvar link = 0; link < 8; link++) begin : g_wait
      logic [3:0] urgent_wait;
      logic [7:0] older_links;
      logic [7:0] older_at_start;
      logic [7:0] passed;
      logic [3:0] passed_count;
      logic [7:0] passed_early;
      logic [7:0] passed_recent;
      logic       waits;

      assign waits = u_wrpath.urgent_request[bank][link] && !grant[link];

      for (genvar other = 0; other < 8; other++) begin : g_other
        assign older_links[other] = u_wrpath.older[other][link];
        assign passed_early[other] = passed[other] && older_links[other] && ({1'b0, kept_age[other]} >= urgent_wait);
        assign passed_recent[other] = {1'b0, g_check[other].grant_age} < urgent_wait;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          urgent_wait <= 4'd0;
          older_at_start <= 8'd0;
          passed <= 8'd0;
        end else if (waits) begin
          urgent_wait <= (urgent_wait == 4'd15) ? 4'd15 : urgent_wait + 4'd1;
          older_at_start <= (urgent_wait == 4'd0) ? older_links : older_at_start;
          passed <= passed | u_wrpath.pick[bank];
        end else begin
          urgent_wait <= 4'd0;
          passed <= 8'd0;
        end
      end

      always_comb begin
        passed_count = 4'd0;
        for (int other = 0; other < 8; other++) begin
          passed_count = passed_count + 4'(passed[other]);
        end
      end

      // every cycle of the wait went to a different older link, served since the wait began
      assign bank_broken[link] = (urgent_wait > 4'd7)
                              || (waits && !(|(u_wrpath.pick[bank] & u_wrpath.urgent_request[bank] & older_links)))
                              || (waits && (urgent_wait != 4'd0) && (|(older_links & ~older_at_start)))
                              || (passed_count != urgent_wait)
                              || passed[link]
                              || (|(passed & ~older_at_start))
                              || (|passed_early)
                              || (|(passed & ~passed_recent))
                              || (u_wrpath.urgent_request[bank][link] && (kept_age[link] != 3'd7))
                              || ((kept_age[link] != 3'd7) && (g_check[link].grant_age > kept_age[link]))
                              || ((kept_age[link] != 3'd7) && (g_arbiter_check[1 - bank].kept_age[link] == kept_age[link]))
                              || ((kept_age[link] != 3'd7) && ({2'b00, g_check[link].grant_age} == kept_age[link])
                                  && (g_check[link].granted_slot[0] != 1'(bank)))
                              || ((kept_age[link] != 3'd7) && g_link[link].u_stage.full_valid
                                  && (g_check[link].req_age != {2'b00, g_check[link].grant_age}));
    end

    assign arbiter_broken[bank] = (|bank_broken) || order_cycle;
  end

endmodule
