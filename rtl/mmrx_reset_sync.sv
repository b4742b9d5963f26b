module mmrx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first;
  logic second;
  logic release_level;

  // a kept buffer feeds the first stage, since synthesis would reduce
  // the reset input itself to a constant 1 there and no tie cell is approved
  sky130_fd_sc_hd__buf_1 u_release (
    .A (rst_in_n),
    .X (release_level)
  );

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= release_level;
      second <= first;
    end
  end

  // scan controls the reset directly; a mux cell, so the clears see no gate-built glitch
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (second),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
