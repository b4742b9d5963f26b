package mmrx_pkg;

  // sizes
  localparam int LINKS = 8;
  localparam int CONTEXTS = 16;
  localparam int SEGMENTS = 128;
  localparam int SEG_W = 7;
  localparam int SLOT_W = 7;
  localparam int ROW_W = 9;
  localparam int LEN_W = 11;
  localparam int VL_W = 16;
  localparam int VL_INDEX_W = 9;
  localparam int DESC_W = 32;
  localparam int ENTRY_W = DESC_W + SEG_W;
  localparam int MAX_FRAME = 1518;
  localparam int MIN_FRAME = 64;

  // SMD and fragment count codes
  localparam logic [7:0] SMD_E = 8'hD5;
  localparam logic [7:0] SMD_S0 = 8'hE6;
  localparam logic [7:0] SMD_S1 = 8'h4C;
  localparam logic [7:0] SMD_S2 = 8'h7F;
  localparam logic [7:0] SMD_S3 = 8'hB3;
  localparam logic [7:0] SMD_C0 = 8'h61;
  localparam logic [7:0] SMD_C1 = 8'h52;
  localparam logic [7:0] SMD_C2 = 8'h9E;
  localparam logic [7:0] SMD_C3 = 8'h2A;
  localparam logic [7:0] SMD_V = 8'h07;
  localparam logic [7:0] SMD_R = 8'h19;

  // receiver frame events
  localparam logic [1:0] EV_START = 2'd0;
  localparam logic [1:0] EV_END = 2'd1;
  localparam logic [1:0] EV_DROP = 2'd2;
  localparam logic [1:0] EV_COUNT = 2'd3;

  // counter codes, one counter per link and code
  localparam logic [3:0] CNT_ACCEPT = 4'd0;
  localparam logic [3:0] CNT_CRC = 4'd1;
  localparam logic [3:0] CNT_SMD = 4'd2;
  localparam logic [3:0] CNT_RXERR = 4'd3;
  localparam logic [3:0] CNT_RUNT = 4'd4;
  localparam logic [3:0] CNT_OVERSIZE = 4'd5;
  localparam logic [3:0] CNT_NOBUF = 4'd6;
  localparam logic [3:0] CNT_POLICE = 4'd7;
  localparam logic [3:0] CNT_ABANDON = 4'd8;
  localparam logic [3:0] CNT_OVERRUN = 4'd9;
  localparam logic [3:0] CNT_VERIFY = 4'd10;
  localparam int COUNTERS = 11;

endpackage
