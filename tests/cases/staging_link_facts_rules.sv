module mmrx_staging_link_facts_rules #(
  parameter integer PAIR_END = 0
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
  input  logic        grant
);

  logic [12:0] broken;
  logic        pair_broken;
  logic        promise_broken;
  logic [1:0]  gap_broken;

  mmrx_staging_link_facts u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_express   (word_express),
    .word_count     (word_count),
    .word_data      (word_data),
    .ev_valid       (ev_valid),
    .ev_express     (ev_express),
    .ev_kind        (ev_kind),
    .kill_valid     (kill_valid),
    .kill_express   (kill_express),
    .grant          (grant),
    .broken         (broken),
    .pair_broken    (pair_broken),
    .promise_broken (promise_broken),
    .gap_broken     (gap_broken)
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

  // The receiver keeps the rules that it was proved to keep, and the write path keeps its promise:
  // a grant only to a live request, and an urgent request that has waited 7 cycles is granted now.
  // The fact of a cycle is read from the request and from grants before that cycle, so it never
  // rests on the promise of its own cycle, which the arbiter run proves from the facts up to it.
  always @* begin
    if (rst_n) begin
      assume (broken == 13'd0);
      assume (!promise_broken);
      if (PAIR_END) begin
        assume (!pair_broken);
      end
    end else begin
      assume (!word_valid);
      assume (!ev_valid);
    end
  end

  always @* begin
    if (rst_n) begin
      assert (gap_broken == 2'd0);
    end
  end

endmodule
