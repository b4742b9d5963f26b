module mmrx_staging_link_facts #(
  parameter integer FRAME_LIMIT = 1600,
  parameter integer PROMISE = 7,
  parameter integer ANY_PROMISE = 0,
  parameter integer GAP = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic        word_express,
  input  logic [2:0]  word_count,
  input  logic [31:0] word_data,
  input  logic        ev_valid,
  input  logic        ev_express,
  input  logic [1:0]  ev_kind,
  input  logic        kill_valid,
  input  logic        kill_express,
  input  logic        grant,

  output logic [12:0] broken,
  output logic        pair_broken,
  output logic        promise_broken,
  output logic [1:0]  gap_broken
);

  // receiver rules and staging of one link
  logic       req_valid;
  logic       req_express;
  logic       req_waiting;
  logic [6:0] req_slot;

  mmrx_receiver_rules #(
    .FRAME_LIMIT (FRAME_LIMIT)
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
    .req_last        (),
    .req_waiting     (req_waiting),
    .req_slot        (req_slot),
    .req_data        (),
    .req_mask        (),
    .grant           (grant),
    .overrun_valid   (),
    .overrun_express ()
  );

  // The receiver sends two words in a row only for the tail of a frame, with its end event.
  // The receiver rules do not state this, so a run that needs it assumes it.
  assign pair_broken = word_valid && (u_rules.since_word == 4'd1)
                    && !(ev_valid && (ev_kind == 2'd1) && (ev_express == word_express));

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
  mmrx_link_monitor #(
    .PROMISE     (PROMISE),
    .ANY_PROMISE (ANY_PROMISE),
    .GAP         (GAP)
  ) u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .live           (req_valid && !frame_dead[req_express]),
    .bank           (req_slot[0]),
    .waiting        (req_waiting),
    .grant          (grant),
    .promise_broken (promise_broken),
    .gap_broken     (gap_broken)
  );

endmodule

module mmrx_link_monitor #(
  parameter integer PROMISE = 7,
  parameter integer ANY_PROMISE = 0,
  parameter integer GAP = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       live,
  input  logic       bank,
  input  logic       waiting,
  input  logic       grant,
  output logic       promise_broken,
  output logic [1:0] gap_broken
);

  // A link keeps its place in the backlog order while it asks and is not served, or is served
  // with another line ready behind it.
  logic       keep;
  logic [1:0] urgent;
  logic [1:0] wait_broken;
  logic [3:0] live_wait;

  assign keep = live && (!grant || waiting);

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic [3:0] urgent_wait;
    logic [3:0] since_grant;

    assign urgent[index] = live && (bank == 1'(index)) && waiting;

    // the write path's promise, on the wait before this cycle's increment
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        urgent_wait <= 4'd0;
      end else if (urgent[index] && !grant) begin
        urgent_wait <= (urgent_wait == 4'd15) ? 4'd15 : urgent_wait + 4'd1;
      end else begin
        urgent_wait <= 4'd0;
      end
    end

    assign wait_broken[index] = urgent[index] && !grant && (urgent_wait >= 4'(PROMISE));

    // cycles since the last urgent grant on this bank while the link kept its place, 0 for none
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        since_grant <= 4'd0;
      end else if (urgent[index] && grant) begin
        since_grant <= 4'd1;
      end else if (!keep) begin
        since_grant <= 4'd0;
      end else if (since_grant != 4'd0) begin
        since_grant <= (since_grant == 4'd15) ? 4'd15 : since_grant + 4'd1;
      end
    end

    // the link fact: no urgent request on the bank within GAP cycles of such a grant
    assign gap_broken[index] = urgent[index] && (since_grant != 4'd0) && (since_grant < 4'(GAP));
  end

  // wait of any request, for runs that also take a promise on requests that are not urgent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_wait <= 4'd0;
    end else if (live && !grant) begin
      live_wait <= (live_wait == 4'd15) ? 4'd15 : live_wait + 4'd1;
    end else begin
      live_wait <= 4'd0;
    end
  end

  assign promise_broken = (grant && !live) || (|wait_broken)
                       || ((ANY_PROMISE > 0) && live && !grant && (live_wait >= 4'(ANY_PROMISE)));

endmodule
