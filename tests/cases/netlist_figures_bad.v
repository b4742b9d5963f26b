module mmrx (clk, enable, d, q0, q1);
  input clk;
  input enable;
  input d;
  output q0;
  output q1;
  wire gclk;
  wire clk_buffered;
  wire d_delayed;

  sky130_fd_sc_hd__clkbuf_4 u_clock_buffer ( .A(clk), .X(clk_buffered) );
  sky130_fd_sc_hd__sdlclkp_4 u_gate ( .CLK(clk_buffered), .GATE(enable), .SCE(enable), .GCLK(gclk) );
  sky130_fd_sc_hd__dfxtp_1 u_gated ( .CLK(gclk), .D(d), .Q(q0) );
  sky130_fd_sc_hd__dfxtp_1 u_free0 ( .CLK(clk_buffered), .D(d_delayed), .Q(q1) );
  sky130_fd_sc_hd__buf_8 hold1 ( .A(d), .X(d_delayed) );
endmodule
