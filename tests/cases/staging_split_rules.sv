module mmrx_staging_split_rules #(
  parameter integer ACTIVE = 8,
  parameter integer STRONGER = 1,
  parameter integer LEMMAS = 2,
  parameter integer TRACE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       word_valid,
  input  logic [7:0]       word_express,
  input  logic [23:0]      word_count,
  input  logic [255:0]     word_data,
  input  logic [7:0]       ev_valid,
  input  logic [7:0]       ev_express,
  input  logic [15:0]      ev_kind,
  input  logic [7:0]       kill_valid,
  input  logic [7:0]       kill_express,
  input  logic             ovf_wr_valid,
  input  logic [111:0]     ctx_cur_seg,
  input  logic [6:0]       free_head,
  input  logic [7:0]       probe_valid,
  input  logic [7:0]       probe_express,
  input  logic [23:0]      probe_count
);

  logic [103:0] broken;
  logic [7:0]  overrun;
  logic [7:0]  lost_at_start;
  logic [7:0]  lost_at_drop;
  logic [7:0]  lemma_broken;
  logic [7:0]  exposed;
  logic [7:0]  holding;
  logic [7:0]  served;
  logic [7:0]  local_broken;
  logic [1:0]  arbiter_broken;

  mmrx_staging_split u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_express  (word_express),
    .word_count    (word_count),
    .word_data     (word_data),
    .ev_valid      (ev_valid),
    .ev_express    (ev_express),
    .ev_kind       (ev_kind),
    .kill_valid    (kill_valid),
    .kill_express  (kill_express),
    .ovf_wr_valid  (ovf_wr_valid),
    .ctx_cur_seg   (ctx_cur_seg),
    .free_head     (free_head),
    .broken        (broken),
    .overrun       (overrun),
    .lost_at_start (lost_at_start),
    .lost_at_drop  (lost_at_drop),
    .lemma_broken  (lemma_broken),
    .probe_valid   (probe_valid),
    .probe_express (probe_express),
    .probe_count   (probe_count),
    .exposed       (exposed),
    .holding       (holding),
    .served        (served),
    .local_broken  (local_broken),
    .arbiter_broken (arbiter_broken)
  );

  // the reset is applied in the first cycle only
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  initial begin
    assume (!rst_n);
  end

  always @* begin
    if (started) begin
      assume (rst_n);
    end
  end

  // each receiver keeps the rules that it was proved to keep
  genvar index;

  for (index = 0; index < 8; index = index + 1) begin : g_receiver
    always @* begin
      // an idle link holds no line
      if (index >= ACTIVE) begin
        assume (!word_valid[index]);
        assume (!ev_valid[index]);
        if (rst_n) begin
          assert (!holding[index]);
          assert (!served[index]);
        end
      end
      if (rst_n) begin
        assume (broken[13 * index +: 13] == 13'd0);
      end else begin
        assume (!word_valid[index]);
        assume (!ev_valid[index]);
      end
    end
  end

  // the schedule of the trace run, one cycle after the reset per entry
  reg [7:0] cycle = 8'd0;

  always @(posedge clk) begin
    if (rst_n && (cycle != 8'hFF)) begin
      cycle <= cycle + 8'd1;
    end
  end

  logic [7:0]  schedule_word_valid;
  logic [7:0]  schedule_word_express;
  logic [23:0] schedule_word_count;
  logic [7:0]  schedule_ev_valid;
  logic [7:0]  schedule_ev_express;
  logic [15:0] schedule_ev_kind;

  generate
    if (TRACE) begin : g_trace
      mmrx_staging_schedule u_schedule (
        .cycle        (cycle),
        .word_valid   (schedule_word_valid),
        .word_express (schedule_word_express),
        .word_count   (schedule_word_count),
        .ev_valid     (schedule_ev_valid),
        .ev_express   (schedule_ev_express),
        .ev_kind      (schedule_ev_kind)
      );

      always @* begin
        if (rst_n) begin
          assume (word_valid == schedule_word_valid);
          assume (ev_valid == schedule_ev_valid);
          assume (kill_valid == 8'd0);
          assume (!ovf_wr_valid);
          for (int link = 0; link < 8; link = link + 1) begin
            if (word_valid[link]) begin
              assume (word_express[link] == schedule_word_express[link]);
              assume (word_count[3 * link +: 3] == schedule_word_count[3 * link +: 3]);
            end
            if (ev_valid[link]) begin
              assume (ev_express[link] == schedule_ev_express[link]);
              assume (ev_kind[2 * link +: 2] == schedule_ev_kind[2 * link +: 2]);
            end
          end
        end
      end
    end
  endgenerate

  // lemmas hold in every state that a run without loss reaches
  // The lemma task asserts them after a past without loss, and the bound task assumes them. Where the
  // stronger conditions are checked, a past without loss is also one without an exposed state.
  reg clean = 1'b1;

  always @(posedge clk) begin
    if (rst_n && ((overrun != 8'd0) || (lost_at_start != 8'd0) || (lost_at_drop != 8'd0)
                  || (STRONGER && ((exposed != 8'd0) || (lemma_broken != 8'd0))))) begin
      clean <= 1'b0;
    end
  end

  always @* begin
    if (rst_n && clean && !(STRONGER && ((exposed != 8'd0) || (lemma_broken != 8'd0)))) begin
      if (LEMMAS == 1) begin
        assert (local_broken == 8'd0);
        assert (arbiter_broken == 2'd0);
      end
      if (LEMMAS == 2) begin
        assume (local_broken == 8'd0);
        assume (arbiter_broken == 2'd0);
      end
    end
    if (rst_n && (LEMMAS == 2)) begin
      assert (clean);
    end
  end

  // no line is lost, and the stronger conditions that the induction rests on
  always @* begin
    if (rst_n && (LEMMAS != 1)) begin
      assert (overrun == 8'd0);
      assert (lost_at_start == 8'd0);
      assert (lost_at_drop == 8'd0);
      if (STRONGER) begin
        assert (lemma_broken == 8'd0);
        assert (exposed == 8'd0);
      end
    end
  end

endmodule
