module mmrx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  // the raw reset is the first stage's D so that no constant reaches a flop
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= rst_in_n;
      second <= first;
    end
  end

  // scan controls the reset directly
  assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
