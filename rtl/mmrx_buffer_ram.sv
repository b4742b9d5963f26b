module mmrx_buffer_ram (
  input  logic              clk,
  input  logic [1:0]        wr_en,
  input  logic [1:0][8:0]   wr_row,
  input  logic [1:0][127:0] wr_data,
  input  logic [1:0][15:0]  wr_mask,
  input  logic [1:0]        rd_en,
  input  logic [1:0][8:0]   rd_row,
  output logic [1:0][127:0] rd_data
);

  // pin driver inputs, per bank
  logic [1:0]       wr_off;
  logic [1:0][8:0]  wr_row_n;
  logic [1:0][15:0] wr_mask_n;
  logic [1:0]       rd_off;
  logic [1:0][8:0]  rd_row_n;

  assign wr_off = ~wr_en;
  assign wr_row_n = ~wr_row;
  assign wr_mask_n = ~wr_mask;
  assign rd_off = ~rd_en;
  assign rd_row_n = ~rd_row;

  // macro a0, bank 0 bytes 0 to 3
  logic [8:0]  a0_addr0;
  logic [3:0]  a0_wmask0;
  logic [8:0]  a0_addr1;
  logic [31:0] a0_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a0_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[0][bit_index]),
      .Y (a0_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_a0_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[0][0 + bit_index]),
      .Y (a0_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a0_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[0][bit_index]),
      .Y (a0_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_a0_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (a0_dout1[bit_index]),
      .X (rd_data[0][0 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_a0 (
    .clk0   (clk),
    .csb0   (wr_off[0]),
    .web0   (wr_off[0]),
    .wmask0 (a0_wmask0),
    .addr0  (a0_addr0),
    .din0   (wr_data[0][31:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[0]),
    .addr1  (a0_addr1),
    .dout1  (a0_dout1)
  );

  // macro a1, bank 0 bytes 4 to 7
  logic [8:0]  a1_addr0;
  logic [3:0]  a1_wmask0;
  logic [8:0]  a1_addr1;
  logic [31:0] a1_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a1_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[0][bit_index]),
      .Y (a1_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_a1_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[0][4 + bit_index]),
      .Y (a1_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a1_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[0][bit_index]),
      .Y (a1_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_a1_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (a1_dout1[bit_index]),
      .X (rd_data[0][32 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_a1 (
    .clk0   (clk),
    .csb0   (wr_off[0]),
    .web0   (wr_off[0]),
    .wmask0 (a1_wmask0),
    .addr0  (a1_addr0),
    .din0   (wr_data[0][63:32]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[0]),
    .addr1  (a1_addr1),
    .dout1  (a1_dout1)
  );

  // macro a2, bank 0 bytes 8 to 11
  logic [8:0]  a2_addr0;
  logic [3:0]  a2_wmask0;
  logic [8:0]  a2_addr1;
  logic [31:0] a2_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a2_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[0][bit_index]),
      .Y (a2_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_a2_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[0][8 + bit_index]),
      .Y (a2_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a2_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[0][bit_index]),
      .Y (a2_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_a2_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (a2_dout1[bit_index]),
      .X (rd_data[0][64 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_a2 (
    .clk0   (clk),
    .csb0   (wr_off[0]),
    .web0   (wr_off[0]),
    .wmask0 (a2_wmask0),
    .addr0  (a2_addr0),
    .din0   (wr_data[0][95:64]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[0]),
    .addr1  (a2_addr1),
    .dout1  (a2_dout1)
  );

  // macro a3, bank 0 bytes 12 to 15
  logic [8:0]  a3_addr0;
  logic [3:0]  a3_wmask0;
  logic [8:0]  a3_addr1;
  logic [31:0] a3_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a3_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[0][bit_index]),
      .Y (a3_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_a3_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[0][12 + bit_index]),
      .Y (a3_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_a3_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[0][bit_index]),
      .Y (a3_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_a3_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (a3_dout1[bit_index]),
      .X (rd_data[0][96 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_a3 (
    .clk0   (clk),
    .csb0   (wr_off[0]),
    .web0   (wr_off[0]),
    .wmask0 (a3_wmask0),
    .addr0  (a3_addr0),
    .din0   (wr_data[0][127:96]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[0]),
    .addr1  (a3_addr1),
    .dout1  (a3_dout1)
  );

  // macro b0, bank 1 bytes 0 to 3
  logic [8:0]  b0_addr0;
  logic [3:0]  b0_wmask0;
  logic [8:0]  b0_addr1;
  logic [31:0] b0_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b0_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[1][bit_index]),
      .Y (b0_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_b0_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[1][0 + bit_index]),
      .Y (b0_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b0_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[1][bit_index]),
      .Y (b0_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_b0_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (b0_dout1[bit_index]),
      .X (rd_data[1][0 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_b0 (
    .clk0   (clk),
    .csb0   (wr_off[1]),
    .web0   (wr_off[1]),
    .wmask0 (b0_wmask0),
    .addr0  (b0_addr0),
    .din0   (wr_data[1][31:0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[1]),
    .addr1  (b0_addr1),
    .dout1  (b0_dout1)
  );

  // macro b1, bank 1 bytes 4 to 7
  logic [8:0]  b1_addr0;
  logic [3:0]  b1_wmask0;
  logic [8:0]  b1_addr1;
  logic [31:0] b1_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b1_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[1][bit_index]),
      .Y (b1_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_b1_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[1][4 + bit_index]),
      .Y (b1_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b1_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[1][bit_index]),
      .Y (b1_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_b1_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (b1_dout1[bit_index]),
      .X (rd_data[1][32 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_b1 (
    .clk0   (clk),
    .csb0   (wr_off[1]),
    .web0   (wr_off[1]),
    .wmask0 (b1_wmask0),
    .addr0  (b1_addr0),
    .din0   (wr_data[1][63:32]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[1]),
    .addr1  (b1_addr1),
    .dout1  (b1_dout1)
  );

  // macro b2, bank 1 bytes 8 to 11
  logic [8:0]  b2_addr0;
  logic [3:0]  b2_wmask0;
  logic [8:0]  b2_addr1;
  logic [31:0] b2_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b2_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[1][bit_index]),
      .Y (b2_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_b2_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[1][8 + bit_index]),
      .Y (b2_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b2_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[1][bit_index]),
      .Y (b2_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_b2_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (b2_dout1[bit_index]),
      .X (rd_data[1][64 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_b2 (
    .clk0   (clk),
    .csb0   (wr_off[1]),
    .web0   (wr_off[1]),
    .wmask0 (b2_wmask0),
    .addr0  (b2_addr0),
    .din0   (wr_data[1][95:64]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[1]),
    .addr1  (b2_addr1),
    .dout1  (b2_dout1)
  );

  // macro b3, bank 1 bytes 12 to 15
  logic [8:0]  b3_addr0;
  logic [3:0]  b3_wmask0;
  logic [8:0]  b3_addr1;
  logic [31:0] b3_dout1;

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b3_addr0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_row_n[1][bit_index]),
      .Y (b3_addr0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_b3_wmask0
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (wr_mask_n[1][12 + bit_index]),
      .Y (b3_wmask0[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_b3_addr1
    sky130_fd_sc_hd__clkinv_8 u_inv (
      .A (rd_row_n[1][bit_index]),
      .Y (b3_addr1[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_b3_dout1
    sky130_fd_sc_hd__buf_2 u_buf (
      .A (b3_dout1[bit_index]),
      .X (rd_data[1][96 + bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_b3 (
    .clk0   (clk),
    .csb0   (wr_off[1]),
    .web0   (wr_off[1]),
    .wmask0 (b3_wmask0),
    .addr0  (b3_addr0),
    .din0   (wr_data[1][127:96]),
    /* verilator lint_off PINCONNECTEMPTY */
    .dout0  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clk1   (clk),
    .csb1   (rd_off[1]),
    .addr1  (b3_addr1),
    .dout1  (b3_dout1)
  );

endmodule
