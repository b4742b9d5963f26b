module mmrx_policer_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_index,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_index,
  output logic [63:0] rd_data
);

  // pin driver inputs
  logic       wr_off;
  logic [8:0] wr_index_n;
  logic       rd_off;
  logic [8:0] rd_index_n;

  assign wr_off = ~wr_en;
  assign wr_index_n = ~wr_index;
  assign rd_off = ~rd_en;
  assign rd_index_n = ~rd_index;

  // macro p0, bits 31:0
  logic [8:0]  p0_addr0;
  logic [3:0]  p0_wmask0;
  logic [8:0]  p0_addr1;
  logic [31:0] p0_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_p0_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_index_n[bit_index]),
      .Y (p0_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_p0_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_off),
      .Y (p0_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_p0_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_index_n[bit_index]),
      .Y (p0_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_p0_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (p0_dout1[bit_index]),
      .X (rd_data[bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_p0 (
    .clk0   (clk),
    .csb0   (wr_off),
    .web0   (wr_off),
    .wmask0 (p0_wmask0),
    .addr0  (p0_addr0),
    .din0   (wr_data[31:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off),
    .addr1  (p0_addr1),
    .dout1  (p0_dout1)
  );

  // macro p1, bits 63:32
  logic [8:0]  p1_addr0;
  logic [3:0]  p1_wmask0;
  logic [8:0]  p1_addr1;
  logic [31:0] p1_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_p1_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_index_n[bit_index]),
      .Y (p1_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_p1_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_off),
      .Y (p1_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_p1_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_index_n[bit_index]),
      .Y (p1_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_p1_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (p1_dout1[bit_index]),
      .X (rd_data[32 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_p1 (
    .clk0   (clk),
    .csb0   (wr_off),
    .web0   (wr_off),
    .wmask0 (p1_wmask0),
    .addr0  (p1_addr0),
    .din0   (wr_data[63:32]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off),
    .addr1  (p1_addr1),
    .dout1  (p1_dout1)
  );

endmodule
