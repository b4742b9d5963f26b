module mmrx_staging_arbiter_rules #(
  parameter integer HELPERS = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] live,
  input  logic [7:0] bank,
  input  logic [7:0] waiting
);

  logic [7:0] promise_broken;
  logic [7:0] fact_broken;
  logic [1:0] pass_broken;

  mmrx_staging_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .live           (live),
    .bank           (bank),
    .waiting        (waiting),
    .promise_broken (promise_broken),
    .fact_broken    (fact_broken),
    .pass_broken    (pass_broken)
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

  // Each link is assumed to keep the gap fact that the link run states for one link. A fact of a
  // cycle is read from the request of that cycle and from grants before it, and the link run assumes
  // the promise only up to the cycle of the fact, so the promise of a cycle rests on facts up to that
  // cycle and each fact on promises before it. Induction over the cycles then gives both for the
  // whole block.
  always @* begin
    if (rst_n) begin
      assume (fact_broken == 8'd0);
      assert (promise_broken == 8'd0);
      if (HELPERS) begin
        assert (pass_broken == 2'd0);
      end
    end
  end

endmodule
