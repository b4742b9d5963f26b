module cells_banned_leaf (
  input  wire a,
  input  wire b,
  output wire y
);
  sky130_fd_sc_hd__nand2_1 u_nand (.A(a), .B(b), .Y(y));
endmodule

module cells_banned (
  input  wire       clk,
  input  wire [3:0] d,
  input  wire [1:0] s,
  output wire [7:0] q
);
  wire \tie$low ;
  wire carry;

  cells_banned_leaf u_leaf (.a(d[0]), .b(d[1]), .y(q[0]));
  sky130_fd_sc_hd__fa_1 u_adder (.A(d[0]), .B(d[1]), .CIN(d[2]), .COUT(carry), .SUM(q[1]));
  sky130_fd_sc_hd__dlygate4sd3_1 u_delay (.A(carry), .X(q[2]));
  sky130_fd_sc_hd__conb_1 \u_tie[0] (.HI(), .LO(\tie$low ));
  sky130_fd_sc_hd__mux4_1 u_mux4 (.A0(d[0]), .A1(d[1]), .A2(d[2]), .A3(\tie$low ), .S0(s[0]), .S1(s[1]), .X(q[3]));
  sky130_fd_sc_hd__nand4_1 u_nand4 (.A(d[0]), .B(d[1]), .C(d[2]), .D(d[3]), .Y(q[4]));
  sky130_fd_sc_hd__and2b_1 u_and2b (.A_N(d[0]), .B(d[1]), .X(q[5]));
  sky130_fd_sc_hd__dlxtp_1 u_latch (.D(d[3]), .GATE(clk), .Q(q[6]));
  sky130_fd_sc_hd__inv_8 u_inv8 (.A(d[2]), .Y());
  sky130_fd_sc_hd__dfxtp_1 u_plain (.CLK(clk), .D(d[3]), .Q(q[7]));
  sky130_fd_sc_hd__sdfxtp_1 u_scan (.CLK(clk), .D(d[3]), .SCD(d[2]), .SCE(s[0]), .Q());
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(clk), .GATE(s[0]), .SCE(s[1]), .GCLK());
  unknown_block u_unknown (.a(d[0]));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (.clk0(clk));
endmodule
