module mmrx_bank_link (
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
  output logic        live,
  output logic        bank
);

  // receiver rules and staging of one link
  logic       req_valid;
  logic       req_express;
  logic [6:0] req_slot;

  mmrx_receiver_rules u_rules (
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
    .req_waiting     (),
    .req_slot        (req_slot),
    .req_data        (),
    .req_mask        (),
    .grant           (grant),
    .overrun_valid   (),
    .overrun_express ()
  );

  // dead classes as the tracker marks them after a receiver drop, as in the split run
  logic [1:0] frame_dead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dead <= '0;
    end else if (ev_valid) begin
      if (ev_kind == 2'd0) begin
        frame_dead[ev_express] <= 1'b0;
      end else if (ev_kind == 2'd2) begin
        frame_dead[ev_express] <= 1'b1;
      end
    end
  end

  assign live = req_valid & !frame_dead[req_express];
  assign bank = req_slot[0];

endmodule
