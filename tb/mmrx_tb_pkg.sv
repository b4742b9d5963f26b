package mmrx_tb_pkg;

  // smd and fragment count codes
  localparam bit [7:0] SMD_E = 8'hD5;
  localparam bit [7:0] SMD_V = 8'h07;
  localparam bit [7:0] SMD_R = 8'h19;
  localparam bit [7:0] SMD_S [4] = '{8'hE6, 8'h4C, 8'h7F, 8'hB3};
  localparam bit [7:0] SMD_C [4] = '{8'h61, 8'h52, 8'h9E, 8'h2A};

  // counter codes
  localparam int CNT_ACCEPT = 0;
  localparam int CNT_CRC = 1;
  localparam int CNT_SMD = 2;
  localparam int CNT_RXERR = 3;
  localparam int CNT_RUNT = 4;
  localparam int CNT_OVERSIZE = 5;
  localparam int CNT_NOBUF = 6;
  localparam int CNT_POLICE = 7;
  localparam int CNT_ABANDON = 8;
  localparam int CNT_OVERRUN = 9;
  localparam int CNT_VERIFY = 10;
  localparam int CODES = 11;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_TICK_INCREMENT = 12'h008;
  localparam bit [11:0] REG_ABANDON_TICKS = 12'h00C;
  localparam bit [11:0] REG_RECLAIM_LEVEL = 12'h010;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h014;
  localparam bit [11:0] REG_TIME = 12'h018;
  localparam bit [11:0] REG_TABLE_INDEX = 12'h020;
  localparam bit [11:0] REG_TABLE_DATA0 = 12'h024;
  localparam bit [11:0] REG_TABLE_DATA1 = 12'h028;
  localparam bit [11:0] REG_TABLE_COMMAND = 12'h02C;
  localparam bit [11:0] REG_COUNTERS = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h6D6D7278;
  localparam bit [31:0] TICK_DEFAULT = 32'd14096386;

  // what the fabric port must do with a frame
  typedef enum int {MUST, MAY, NEVER} fate_t;

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  class Frame;
    int id;
    int link;
    bit express;
    bit preempted;
    int vl;
    fate_t fate;
    int group;
    int number;
    bit [7:0] data[$];
    bit delivered;
    longint last_word_cycle;

    function int length();
      return data.size();
    endfunction

    function bit [31:0] descriptor();
      bit [10:0] size = 11'(data.size());
      return {vl[15:0], preempted, link[2:0], express, size};
    endfunction

    // register after the first count bytes
    function bit [31:0] crc_register(int count);
      bit [31:0] crc = 32'hFFFFFFFF;
      for (int i = 0; i < count; i++) begin
        crc = crc_byte(crc, data[i]);
      end
      return crc;
    endfunction
  endclass

endpackage
