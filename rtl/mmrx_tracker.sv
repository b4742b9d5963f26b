module mmrx_tracker
  import mmrx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           core_ready,

  input  logic [LINKS-1:0]               ev_valid,
  input  logic [LINKS-1:0]               ev_express,
  input  logic [LINKS-1:0][1:0]          ev_kind,
  input  logic [LINKS-1:0][3:0]          ev_cause,
  input  logic [LINKS-1:0][LEN_W-1:0]    ev_length,
  input  logic [LINKS-1:0][VL_W-1:0]     ev_vl,
  input  logic [LINKS-1:0]               ev_preempted,

  input  logic [LINKS-1:0]               overrun_valid,
  input  logic [LINKS-1:0]               overrun_express,
  output logic [LINKS-1:0]               kill_valid,
  output logic [LINKS-1:0]               kill_express,
  output logic [LINKS-1:0]               reclaim,
  input  logic [6:0]                     reclaim_level,

  output logic [CONTEXTS-1:0][SEG_W-1:0] ctx_cur_seg,
  output logic [CONTEXTS-1:0]            ctx_dead,
  output logic [SEG_W-1:0]               free_head,
  output logic                           free_ok,
  input  logic [1:0]                     gnt_valid,
  input  logic [1:0][3:0]                gnt_ctx,
  input  logic [1:0][SLOT_W-1:0]         gnt_slot,
  input  logic [1:0]                     gnt_last,
  input  logic                           nobuf_valid,
  input  logic [3:0]                     nobuf_ctx,
  output logic                           ovf_wr_valid,
  output logic [ROW_W-1:0]               ovf_wr_row,
  output logic [127:0]                   ovf_wr_data,

  output logic                           pol_req_valid,
  output logic [3:0]                     pol_req_ctx,
  output logic [VL_W-1:0]                pol_req_vl,
  output logic [LEN_W-1:0]               pol_req_length,
  input  logic                           pol_req_ready,
  input  logic                           pol_done_valid,
  input  logic [3:0]                     pol_done_ctx,
  input  logic                           pol_done_accept,

  output logic                           dq_push,
  output logic [ENTRY_W-1:0]             dq_push_entry,
  input  logic                           dq_push_ready,
  output logic                           ovf_valid,
  output logic [SEG_W-1:0]               ovf_head,
  input  logic                           refill_done,
  input  logic [SEG_W-1:0]               refill_tail,

  input  logic [SEG_W-1:0]               link_addr,
  output logic [SEG_W-1:0]               link_data,
  input  logic                           rel_valid,
  input  logic [SEG_W-1:0]               rel_head,
  input  logic [SEG_W-1:0]               rel_tail,

  output logic [CONTEXTS-1:0]            cnt_valid,
  output logic [CONTEXTS-1:0][3:0]       cnt_code,
  output logic [7:0]                     free_count,
  output logic [7:0]                     ovf_frames
);

  function automatic logic [CONTEXTS-1:0] round_robin(input logic [CONTEXTS-1:0] request, input logic [3:0] last);
    logic [CONTEXTS-1:0] pick;
    logic seen;
    pick = '0;
    seen = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (request[i] && (i > int'(last)) && !seen) begin
        pick[i] = 1'b1;
      end
      seen = seen | (request[i] & (i > int'(last)));
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      if (request[i] && !seen) begin
        pick[i] = 1'b1;
      end
      seen = seen | request[i];
    end
    return pick;
  endfunction

  function automatic logic [3:0] encode(input logic [CONTEXTS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // unit clock
  logic unit_enable;
  logic gclk;

  mmrx_clock_gate u_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // link table, free list and overflow list
  logic [SEG_W-1:0]   link_table [SEGMENTS];
  logic [SEG_W-1:0]   free_tail;
  logic [SEG_W-1:0]   counted_tail;
  logic [SEG_W-1:0]   ovf_tail;

  // open record
  logic [CONTEXTS-1:0][SEG_W-1:0]   frame_head;
  logic [CONTEXTS-1:0][SEG_W-1:0]   frame_tail;
  logic [CONTEXTS-1:0]              frame_held;
  logic [CONTEXTS-1:0]              frame_open;
  logic [CONTEXTS-1:0]              frame_dead;
  logic [CONTEXTS-1:0]              splice_owed;
  logic [CONTEXTS-1:0]              kill_pending;

  // splice record
  logic [CONTEXTS-1:0]              splice_pending;
  logic [CONTEXTS-1:0][SEG_W-1:0]   splice_head;
  logic [CONTEXTS-1:0][SEG_W-1:0]   splice_tail;

  // closing record
  logic [CONTEXTS-1:0]              close_valid;
  logic [CONTEXTS-1:0]              close_written;
  logic [CONTEXTS-1:0][SEG_W-1:0]   close_head;
  logic [CONTEXTS-1:0][SEG_W-1:0]   close_tail;
  logic [CONTEXTS-1:0][LEN_W-1:0]   close_length;
  logic [CONTEXTS-1:0][VL_W-1:0]    close_vl;
  logic [CONTEXTS-1:0]              close_preempted;
  logic [CONTEXTS-1:0]              close_request;
  logic [CONTEXTS-1:0]              close_issued;
  logic [CONTEXTS-1:0]              close_verdict;
  logic [CONTEXTS-1:0]              close_accept;
  logic [CONTEXTS-1:0]              close_ready;

  // counts waiting for the counter port
  logic [CONTEXTS-1:0]              owed_valid;
  logic [CONTEXTS-1:0][3:0]         owed_code;

  // events by context
  logic [CONTEXTS-1:0] event_any;

  // apply stage: one splice or commit decided in the previous cycle
  logic                apply_splice;
  logic                apply_append;
  logic [SEG_W-1:0]    apply_head;
  logic [SEG_W-1:0]    apply_tail;
  logic [DESC_W-1:0]   apply_desc;

  // release stage
  logic                release_valid;
  logic [SEG_W-1:0]    release_head;
  logic [SEG_W-1:0]    release_tail;

  // allocation link write, one cycle after the grant
  logic                alloc_valid;
  logic [SEG_W-1:0]    alloc_address;
  logic [SEG_W-1:0]    alloc_segment;

  // free list pop
  logic pop;
  logic alloc_link;

  assign pop = gnt_valid[0] & (gnt_slot[0][2:0] == 3'd0);
  assign alloc_link = pop & frame_held[gnt_ctx[0]];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= alloc_link;
    end
  end

  always_ff @(posedge gclk) begin
    if (alloc_link) begin
      alloc_address <= frame_tail[gnt_ctx[0]];
      alloc_segment <= free_head;
    end
  end

  // policer requests
  logic [CONTEXTS-1:0] police_pick;
  logic [3:0]          police_context;
  logic [3:0]          police_last;
  logic                police_take;

  assign police_pick = round_robin(close_request, police_last);
  assign police_context = encode(police_pick);
  assign pol_req_valid = core_ready & (|close_request);
  assign pol_req_ctx = police_context;
  assign pol_req_vl = close_vl[police_context];
  assign pol_req_length = close_length[police_context];
  assign police_take = pol_req_valid & pol_req_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      police_last <= '0;
    end else if (police_take) begin
      police_last <= police_context;
    end
  end

  // retire: one drop splice, commit or refusal per cycle
  logic [CONTEXTS-1:0] retire_request;
  logic [CONTEXTS-1:0] retire_pick;
  logic [3:0]          retire_last;
  logic [3:0]          retire_context;
  logic                retire_any;
  logic                retire_open;
  logic                retire_close;
  logic                list_busy;
  logic                push_ok;
  logic                fresh_ready;
  logic                fresh_commit;
  logic [3:0]          commit_context;
  logic                commit;
  logic                refuse;
  logic                append;
  logic                apply_load;
  logic [DESC_W-1:0]   commit_desc;

  logic [CONTEXTS-1:0] link_write_op;

  logic append_taken;
  logic append_hold;

  // A splice or an append waits out a release, so that the table needs one splice port, and waits
  // while an append is held for bank 1. A context with an event this cycle waits, so that its counts
  // do not collide.
  assign link_write_op = splice_pending | (close_ready & (~close_accept | {CONTEXTS{!push_ok}}));
  assign retire_request = (splice_pending | close_ready) & ~event_any
                        & ~(link_write_op & {CONTEXTS{rel_valid | append_hold}});
  assign retire_pick = round_robin(retire_request, retire_last);
  assign retire_context = encode(retire_pick);
  assign retire_any = |retire_request;
  assign retire_open = retire_any & splice_pending[retire_context];
  assign retire_close = retire_any & !splice_pending[retire_context];

  // while the overflow list holds a frame, every commit goes behind it
  assign list_busy = (ovf_frames != 8'd0) | apply_append;
  assign push_ok = dq_push_ready & !list_busy;

  // a verdict that arrives for a written frame commits in its own cycle
  assign fresh_ready = pol_done_valid & close_valid[pol_done_ctx] & close_written[pol_done_ctx]
                     & close_issued[pol_done_ctx] & !event_any[pol_done_ctx] & !retire_any & push_ok;
  assign fresh_commit = fresh_ready & pol_done_accept;

  assign commit_context = retire_any ? retire_context : pol_done_ctx;
  assign commit = (retire_close & close_accept[retire_context]) | fresh_commit;
  assign refuse = retire_close & !close_accept[retire_context];
  assign append = commit & !push_ok;
  assign apply_load = retire_open | refuse | append;

  assign commit_desc = {close_vl[commit_context], close_preempted[commit_context], commit_context,
                        close_length[commit_context]};

  assign dq_push = commit & push_ok;
  assign dq_push_entry = {commit_desc, close_head[commit_context]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      retire_last <= '0;
    end else if (retire_any) begin
      retire_last <= retire_context;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      apply_splice <= 1'b0;
      apply_append <= 1'b0;
    end else begin
      apply_splice <= retire_open | refuse;
      apply_append <= append | append_hold;
    end
  end

  always_ff @(posedge gclk) begin
    if (apply_load) begin
      apply_head <= retire_open ? splice_head[retire_context] : close_head[commit_context];
      apply_tail <= retire_open ? splice_tail[retire_context] : close_tail[commit_context];
    end
  end

  always_ff @(posedge gclk) begin
    if (append) begin
      apply_desc <= commit_desc;
    end
  end

  // Descriptor line of an overflow frame, written to slot 1 of its head segment. It is offered
  // outside release cycles and taken in a cycle in which the write path grants no link bank 1.
  // The list changes only when it is taken, so a refill never reads the line before it lands.
  logic [ENTRY_W-1:0] ovf_line;

  assign ovf_line = {apply_tail, apply_desc};
  assign ovf_wr_valid = apply_append & !release_valid;
  assign append_taken = ovf_wr_valid & !gnt_valid[1];
  assign append_hold = apply_append & !append_taken;
  assign ovf_wr_row = {apply_head, 2'b00};
  assign ovf_wr_data = {ovf_line[10:0], ovf_line, ovf_line, ovf_line};

  // release stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= rel_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (rel_valid) begin
      release_head <= rel_head;
      release_tail <= rel_tail;
    end
  end

  // one splice onto the free list or one append to the overflow list
  logic             list_stays;
  logic             table_write;
  logic [SEG_W-1:0] table_address;
  logic [SEG_W-1:0] table_data;

  assign list_stays = (ovf_frames != 8'd0) & !((ovf_frames == 8'd1) & refill_done);
  assign table_write = release_valid | apply_splice | (append_taken & list_stays);
  assign table_address = append_taken ? ovf_tail : free_tail;
  assign table_data = release_valid ? release_head : apply_head;

  // The free count follows a pointer that walks the free list one segment a cycle behind the
  // splices, because a released chain comes without its length. It lags, never leads.
  logic             counted_pop;
  logic             counted_step;
  logic [SEG_W-1:0] shared_address;
  logic [SEG_W-1:0] shared_data;
  logic [SEG_W-1:0] pop_data;

  assign pop_data = link_table[free_head];
  assign shared_address = refill_done ? refill_tail : counted_tail;
  assign shared_data = link_table[shared_address];
  assign counted_pop = pop & (free_head == counted_tail);
  assign counted_step = counted_pop | ((counted_tail != free_tail) & !refill_done);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= SEG_W'(SEGMENTS - 1);
      counted_tail <= SEG_W'(SEGMENTS - 1);
      free_count <= 8'(SEGMENTS);
    end else begin
      if (pop) begin
        free_head <= pop_data;
      end
      if (apply_splice) begin
        free_tail <= apply_tail;
      end else if (release_valid) begin
        free_tail <= release_tail;
      end
      if (counted_pop) begin
        counted_tail <= pop_data;
      end else if (counted_step) begin
        counted_tail <= shared_data;
      end
      free_count <= free_count + 8'(counted_step) - 8'(pop);
    end
  end

  assign free_ok = free_head != free_tail;
  assign reclaim = {LINKS{free_count < {1'b0, reclaim_level}}};

  // overflow list
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_head <= '0;
      ovf_tail <= '0;
      ovf_frames <= '0;
    end else begin
      if (refill_done && ovf_frames > 8'd1) begin
        ovf_head <= shared_data;
      end else if (append_taken && !list_stays) begin
        ovf_head <= apply_head;
      end
      if (append_taken) begin
        ovf_tail <= apply_tail;
      end
      ovf_frames <= ovf_frames + 8'(append_taken) - 8'(refill_done);
    end
  end

  assign ovf_valid = ovf_frames != 8'd0;

  // link table, each entry behind a leaf gate
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic alloc_hit;
    logic table_hit;
    logic entry_clock;

    assign alloc_hit = alloc_valid && (alloc_address == SEG_W'(segment));
    assign table_hit = table_write && (table_address == SEG_W'(segment));

    mmrx_clock_gate u_entry_gate (
      .clk     (gclk),
      .enable  (alloc_hit | table_hit | !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic [SEG_W-1:0] entry;

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= SEG_W'((segment + 1) % SEGMENTS);
      end else begin
        entry <= alloc_hit ? alloc_segment : table_data;
      end
    end

    assign link_table[segment] = entry;
  end

  assign link_data = link_table[link_addr];

  // contexts
  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_context
    localparam int LINK = ctx / 2;
    localparam logic EXPRESS = (ctx % 2) == 1;

    logic start_here;
    logic end_here;
    logic drop_here;
    logic count_here;
    logic overrun_here;
    logic nobuf_here;
    logic new_segment;
    logic chain_start;
    logic last_grant;
    logic [SEG_W-1:0] head_after;
    logic [SEG_W-1:0] tail_after;
    logic held_after;
    logic live;
    logic own_overrun;
    logic start_abandon;
    logic side_drop;
    logic drop_now;
    logic waiting_last;
    logic lost_close;
    logic end_accept;
    logic [3:0] drop_code;
    logic splice_request;
    logic splice_free;
    logic splice_start;
    logic retire_open_here;
    logic retire_close_here;
    logic take_here;
    logic verdict_here;
    logic kill_sent;

    // events
    assign event_any[ctx] = ev_valid[LINK] && (ev_express[LINK] == EXPRESS);
    assign start_here = event_any[ctx] && (ev_kind[LINK] == EV_START);
    assign end_here = event_any[ctx] && (ev_kind[LINK] == EV_END);
    assign drop_here = event_any[ctx] && (ev_kind[LINK] == EV_DROP);
    assign count_here = event_any[ctx] && (ev_kind[LINK] == EV_COUNT);
    assign overrun_here = overrun_valid[LINK] && (overrun_express[LINK] == EXPRESS);
    assign nobuf_here = nobuf_valid && (nobuf_ctx == 4'(ctx));

    // grants
    assign new_segment = pop && (gnt_ctx[0] == 4'(ctx));
    assign chain_start = new_segment && !frame_held[ctx];
    assign last_grant = (gnt_valid[0] && gnt_last[0] && (gnt_ctx[0] == 4'(ctx)))
                     || (gnt_valid[1] && gnt_last[1] && (gnt_ctx[1] == 4'(ctx)));
    assign head_after = chain_start ? free_head : frame_head[ctx];
    assign tail_after = new_segment ? free_head : frame_tail[ctx];
    assign held_after = (frame_held[ctx] || new_segment) && !last_grant;

    // drops
    assign live = !frame_dead[ctx];
    assign own_overrun = end_here && live && close_valid[ctx];
    assign start_abandon = start_here && live && frame_open[ctx];
    assign side_drop = (overrun_here || nobuf_here) && !start_here;
    assign drop_now = live && (drop_here || own_overrun || side_drop);
    assign waiting_last = close_valid[ctx] && !close_written[ctx] && !last_grant;
    assign lost_close = drop_now && waiting_last;
    assign end_accept = end_here && live && !close_valid[ctx] && !side_drop;
    assign drop_code = drop_here ? ev_cause[LINK] : (own_overrun || !nobuf_here) ? CNT_OVERRUN : CNT_NOBUF;
    assign splice_request = held_after && !splice_owed[ctx] && (drop_now || (start_abandon && !waiting_last));

    // retire and policer
    assign retire_open_here = retire_open && (retire_context == 4'(ctx));
    assign retire_close_here = (retire_close || fresh_commit) && (commit_context == 4'(ctx));
    assign take_here = police_take && (police_context == 4'(ctx));

    // A second dropped chain that finds the splice record full stays in the open record, and the
    // context takes no grant until the record is free, so that no chain is lost.
    assign splice_free = !splice_pending[ctx] || retire_open_here;
    assign splice_start = splice_free && (splice_request || splice_owed[ctx]);
    assign verdict_here = pol_done_valid && (pol_done_ctx == 4'(ctx)) && close_issued[ctx];

    // kill towards the stage, express first
    if (EXPRESS) begin : g_kill_express
      assign kill_sent = kill_pending[ctx];
      assign kill_valid[LINK] = kill_pending[ctx] | kill_pending[ctx - 1];
      assign kill_express[LINK] = kill_pending[ctx];
    end else begin : g_kill_preemptable
      assign kill_sent = kill_pending[ctx] && !kill_pending[ctx + 1];
    end

    // open record
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        frame_head[ctx] <= '0;
      end else if (chain_start) begin
        frame_head[ctx] <= free_head;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        frame_tail[ctx] <= '0;
      end else if (new_segment) begin
        frame_tail[ctx] <= free_head;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        frame_held[ctx] <= 1'b0;
        frame_open[ctx] <= 1'b0;
        frame_dead[ctx] <= 1'b0;
        splice_owed[ctx] <= 1'b0;
        splice_pending[ctx] <= 1'b0;
        kill_pending[ctx] <= 1'b0;
      end else begin
        frame_held[ctx] <= held_after && !splice_start;
        if (start_here) begin
          frame_open[ctx] <= 1'b1;
        end else if (end_here || drop_now) begin
          frame_open[ctx] <= 1'b0;
        end
        if (start_here) begin
          frame_dead[ctx] <= 1'b0;
        end else if (drop_now) begin
          frame_dead[ctx] <= 1'b1;
        end
        splice_owed[ctx] <= (splice_request || splice_owed[ctx]) && !splice_free;
        splice_pending[ctx] <= splice_start || (splice_pending[ctx] && !retire_open_here);
        kill_pending[ctx] <= (drop_now && !drop_here) || (kill_pending[ctx] && !kill_sent);
      end
    end

    // splice record
    logic splice_clock;

    mmrx_clock_gate u_splice_gate (
      .clk     (gclk),
      .enable  (splice_start),
      .scan_en (scan_en),
      .gclk    (splice_clock)
    );

    always_ff @(posedge splice_clock) begin
      splice_head[ctx] <= head_after;
      splice_tail[ctx] <= tail_after;
    end

    // closing record, data behind leaf gates
    logic chain_clock;
    logic end_clock;

    mmrx_clock_gate u_chain_gate (
      .clk     (gclk),
      .enable  (last_grant),
      .scan_en (scan_en),
      .gclk    (chain_clock)
    );

    mmrx_clock_gate u_end_gate (
      .clk     (gclk),
      .enable  (end_accept),
      .scan_en (scan_en),
      .gclk    (end_clock)
    );

    logic [SEG_W-1:0] chain_head;
    logic [SEG_W-1:0] chain_tail;
    logic [LEN_W-1:0] end_length;
    logic [VL_W-1:0]  end_vl;
    logic             end_preempted;

    always_ff @(posedge chain_clock) begin
      chain_head <= head_after;
      chain_tail <= tail_after;
    end

    always_ff @(posedge end_clock) begin
      end_length <= ev_length[LINK];
      end_vl <= ev_vl[LINK];
      end_preempted <= ev_preempted[LINK];
    end

    assign close_head[ctx] = chain_head;
    assign close_tail[ctx] = chain_tail;
    assign close_length[ctx] = end_length;
    assign close_vl[ctx] = end_vl;
    assign close_preempted[ctx] = end_preempted;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        close_valid[ctx] <= 1'b0;
        close_written[ctx] <= 1'b0;
        close_request[ctx] <= 1'b0;
        close_issued[ctx] <= 1'b0;
        close_verdict[ctx] <= 1'b0;
        close_accept[ctx] <= 1'b0;
      end else if (lost_close || retire_close_here) begin
        close_valid[ctx] <= 1'b0;
        close_written[ctx] <= 1'b0;
        close_request[ctx] <= 1'b0;
        close_issued[ctx] <= 1'b0;
        close_verdict[ctx] <= 1'b0;
      end else begin
        if (end_accept) begin
          close_valid[ctx] <= 1'b1;
          close_request[ctx] <= 1'b1;
        end else if (take_here) begin
          close_request[ctx] <= 1'b0;
        end
        if (last_grant) begin
          close_written[ctx] <= 1'b1;
        end
        if (take_here) begin
          close_issued[ctx] <= 1'b1;
        end else if (verdict_here) begin
          close_issued[ctx] <= 1'b0;
        end
        if (verdict_here) begin
          close_verdict[ctx] <= 1'b1;
          close_accept[ctx] <= pol_done_accept;
        end
      end
    end

    assign close_ready[ctx] = close_valid[ctx] && close_written[ctx] && close_verdict[ctx];

    // counts: the rx event, a stage or buffer drop, then a retire or a lost closing frame
    logic       first_valid;
    logic [3:0] first_code;
    logic       second_valid;
    logic [3:0] second_code;
    logic       third_valid;
    logic [3:0] third_code;
    logic       out_valid;
    logic [3:0] out_code;
    logic       keep_valid;
    logic [3:0] keep_code;
    logic       count_lost;

    assign first_valid = count_here || start_abandon || (drop_now && (drop_here || own_overrun));
    assign first_code = count_here ? ev_cause[LINK] : start_abandon ? CNT_SMD : drop_code;
    assign second_valid = drop_now && !drop_here && !own_overrun;
    assign second_code = drop_code;
    assign third_valid = ((commit || refuse) && (commit_context == 4'(ctx))) || (lost_close && frame_open[ctx]);
    assign third_code = (lost_close && frame_open[ctx]) ? drop_code : refuse ? CNT_POLICE : CNT_ACCEPT;

    always_comb begin
      out_valid = 1'b0;
      out_code = first_code;
      keep_valid = 1'b0;
      keep_code = first_code;
      count_lost = 1'b0;
      if (owed_valid[ctx]) begin
        out_valid = 1'b1;
        out_code = owed_code[ctx];
        keep_valid = first_valid || second_valid || third_valid;
        keep_code = first_valid ? first_code : second_valid ? second_code : third_code;
        count_lost = (first_valid && (second_valid || third_valid)) || (second_valid && third_valid);
      end else if (first_valid) begin
        out_valid = 1'b1;
        out_code = first_code;
        keep_valid = second_valid || third_valid;
        keep_code = second_valid ? second_code : third_code;
        count_lost = second_valid && third_valid;
      end else if (second_valid) begin
        out_valid = 1'b1;
        out_code = second_code;
        keep_valid = third_valid;
        keep_code = third_code;
      end else if (third_valid) begin
        out_valid = 1'b1;
        out_code = third_code;
      end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        cnt_valid[ctx] <= 1'b0;
        cnt_code[ctx] <= '0;
        owed_valid[ctx] <= 1'b0;
        owed_code[ctx] <= '0;
      end else begin
        cnt_valid[ctx] <= out_valid;
        cnt_code[ctx] <= out_code;
        owed_valid[ctx] <= keep_valid;
        owed_code[ctx] <= keep_code;
      end
    end

    // invariants
    assert property (@(posedge clk) disable iff (!rst_n) new_segment |-> (frame_held[ctx] == (gnt_slot[0][6:3] != 4'd0)));
    assert property (@(posedge clk) disable iff (!rst_n) last_grant |-> (frame_held[ctx] || new_segment));
    assert property (@(posedge clk) disable iff (!rst_n) last_grant |-> (close_valid[ctx] && !close_written[ctx]));
    assert property (@(posedge clk) disable iff (!rst_n) splice_owed[ctx] |-> !new_segment);
    assert property (@(posedge clk) disable iff (!rst_n) splice_owed[ctx] |-> (splice_pending[ctx] && frame_held[ctx]));
    assert property (@(posedge clk) disable iff (!rst_n) splice_owed[ctx] |-> !(gnt_valid[0] && (gnt_ctx[0] == 4'(ctx))));
    assert property (@(posedge clk) disable iff (!rst_n) splice_owed[ctx] |-> !(gnt_valid[1] && (gnt_ctx[1] == 4'(ctx))));
    assert property (@(posedge clk) disable iff (!rst_n)
                     (splice_pending[ctx] && !retire_open_here) |=> ($stable(splice_head[ctx]) && $stable(splice_tail[ctx])));
    assert property (@(posedge clk) disable iff (!rst_n) !count_lost);
  end

  assign ctx_cur_seg = frame_tail;
  assign ctx_dead = frame_dead | splice_owed;

  // The clocks also run while the reset is low, so that a simulator that starts with the reset
  // already asserted, and so sees no edge on it, still applies the reset values.
  assign unit_enable = !rst_n | (|ev_valid) | (|overrun_valid) | nobuf_valid | (|gnt_valid) | pol_done_valid
                     | refill_done | rel_valid | (|close_valid) | (|splice_pending) | (|kill_pending)
                     | (|owed_valid) | (|cnt_valid) | apply_splice | apply_append | release_valid | alloc_valid
                     | (counted_tail != free_tail);

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) free_count <= 8'(SEGMENTS));
  assert property (@(posedge clk) disable iff (!rst_n) free_count >= 8'd1);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> free_ok);
  assert property (@(posedge clk) disable iff (!rst_n) refill_done |-> (ovf_frames != 8'd0));
  assert property (@(posedge clk) disable iff (!rst_n) gnt_valid[0] |-> !ctx_dead[gnt_ctx[0]]);
  assert property (@(posedge clk) disable iff (!rst_n) gnt_valid[1] |-> !ctx_dead[gnt_ctx[1]]);
  assert property (@(posedge clk) disable iff (!rst_n) gnt_valid[0] |-> (gnt_slot[0] != 7'd1));
  assert property (@(posedge clk) disable iff (!rst_n) gnt_valid[1] |-> (gnt_slot[1] != 7'd1));
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid && table_write && alloc_address == table_address));
  assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && (apply_splice || append_taken)));
  assert property (@(posedge clk) disable iff (!rst_n) !(apply_splice && apply_append));

endmodule
