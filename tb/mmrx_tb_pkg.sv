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
  localparam bit [31:0] RECLAIM_LEVEL_DEFAULT = 32'd10;

  // what the fabric port must do with a frame
  typedef enum int {MUST, MAY, NEVER} fate_t;

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  typedef struct {
    bit valid;
    bit sop;
    bit eop;
    bit err;
    bit [1:0] bytes;
    bit [31:0] data;
    int id;
  } slot_t;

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

    // destination 03-00-00-00 and the VL ID, source 02, link and frame id, type 08-00, random payload
    function new(int id, int link, bit express, int length, int vl, fate_t fate);
      bit [31:0] crc;
      this.id = id;
      this.link = link;
      this.express = express;
      this.vl = vl;
      this.fate = fate;
      preempted = 1'b0;
      group = 0;
      number = 0;
      delivered = 1'b0;
      last_word_cycle = -1;
      for (int i = 0; i < length - 4; i++) begin
        bit [7:0] value;
        case (i)
          0: value = 8'h03;
          1, 2, 3: value = 8'h00;
          4: value = vl[15:8];
          5: value = vl[7:0];
          6: value = 8'h02;
          7: value = 8'(link);
          8, 9, 10, 11: value = id[8 * (i - 8) +: 8];
          12: value = 8'h08;
          13: value = 8'h00;
          default: value = 8'($urandom);
        endcase
        data.push_back(value);
      end
      crc = ~crc_register(data.size());
      for (int b = 0; b < 4; b++) begin
        data.push_back(crc[8 * b +: 8]);
      end
    endfunction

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

    function void bytes(int first, int last, ref bit [7:0] out [$]);
      out.delete();
      for (int i = first; i < last; i++) begin
        out.push_back(data[i]);
      end
    endfunction

    function void append_mcrc(int count, ref bit [7:0] out [$]);
      bit [31:0] mcrc = ~crc_register(count) ^ 32'h0000FFFF;
      for (int b = 0; b < 4; b++) begin
        out.push_back(mcrc[8 * b +: 8]);
      end
    endfunction
  endclass

  // the words of one link, one slot a cycle; idle slots hold the pace and the gaps
  class Link;
    int index;
    slot_t q[$];
    bit fast;
    bit burst;
    int word_phase;
    int gap_phase;
    int number;
    // extra idle cycles after each word but the last, taken in order by the next mPackets
    int extra_gap[$];
    // idle cycles beyond the shortest gap after each mPacket at the fast pace
    int fast_gap_extra;

    function new(int index);
      this.index = index;
      fast = 1'b0;
      burst = 1'b0;
      word_phase = 0;
      gap_phase = 0;
      number = 0;
      fast_gap_extra = 0;
    endfunction

    function void idle(int count);
      slot_t s;
      s.valid = 1'b0;
      s.sop = 1'b0;
      s.eop = 1'b0;
      s.err = 1'b0;
      s.bytes = 2'd0;
      s.data = 32'd0;
      s.id = -1;
      for (int i = 0; i < count; i++) begin
        q.push_back(s);
      end
    endfunction

    // burst breaks the link contract on purpose: words in consecutive cycles
    function int word_gap();
      if (burst) begin
        return 0;
      end
      if (fast) begin
        return 1;
      end
      word_phase = word_phase + 1;
      return (word_phase % 2 == 1) ? 1 : 2;
    endfunction

    function int packet_gap();
      if (fast) begin
        return 8 + fast_gap_extra;
      end
      gap_phase = gap_phase + 1;
      return (gap_phase % 2 == 1) ? 12 : 13;
    endfunction

    // the smd word, then the payload bytes; open leaves out the eop
    function void mpacket(bit [7:0] smd, bit [7:0] code, bit [7:0] payload [$], int err_word = -1,
                          int end_id = -1, bit open = 1'b0);
      int count = payload.size();
      int words = 1 + (count + 3) / 4;
      for (int w = 0; w < words; w++) begin
        slot_t s;
        s.valid = 1'b1;
        s.sop = (w == 0);
        s.eop = (w == words - 1) && !open;
        s.err = (w == err_word);
        s.bytes = 2'd0;
        s.id = -1;
        if (w == 0) begin
          s.data = {8'($urandom), 8'($urandom), code, smd};
        end else begin
          for (int b = 0; b < 4; b++) begin
            int position = (w - 1) * 4 + b;
            s.data[8 * b +: 8] = (position < count) ? payload[position] : 8'($urandom);
          end
        end
        if (s.eop) begin
          s.bytes = (count == 0) ? 2'd0 : 2'((count - 1) % 4);
          s.id = end_id;
        end
        q.push_back(s);
        if (w < words - 1) begin
          idle(word_gap() + ((extra_gap.size() > 0) ? extra_gap.pop_front() : 0));
        end
      end
      if (!open) begin
        idle(packet_gap());
      end
    endfunction

    function bit [7:0] next_smd_s();
      bit [7:0] smd = SMD_S[number];
      number = (number + 1) % 4;
      return smd;
    endfunction

    function void whole(Frame f, int err_word = -1);
      bit [7:0] smd = f.express ? SMD_E : next_smd_s();
      mpacket(smd, 8'($urandom), f.data, err_word, f.id);
    endfunction

    function void start_preemptable(Frame f, int cuts [$]);
      f.number = number;
      void'(next_smd_s());
      f.preempted = (cuts.size() > 0);
    endfunction

    // fragment index of a frame that ends at the given byte offsets; error variants take another
    // fragment count code or frame number, a damaged mCRC or rx_err on a word
    function void fragment(Frame f, int cuts [$], int index, int err_word = -1, int code_value = -1,
                           int number_value = -1, bit bad_mcrc = 1'b0);
      bit [7:0] payload [$];
      bit final_fragment = (index == cuts.size());
      int start = (index == 0) ? 0 : cuts[index - 1];
      int stop = final_fragment ? f.data.size() : cuts[index];
      int frame_number = (number_value >= 0) ? number_value : f.number;
      bit [7:0] code = (code_value >= 0) ? 8'(code_value) : SMD_S[(index + 3) % 4];
      f.bytes(start, stop, payload);
      if (!final_fragment) begin
        f.append_mcrc(stop, payload);
        if (bad_mcrc) begin
          payload[payload.size() - 2] = payload[payload.size() - 2] ^ 8'h10;
        end
      end
      if (index == 0) begin
        mpacket(SMD_S[frame_number], 8'($urandom), payload, err_word, -1);
      end else begin
        mpacket(SMD_C[frame_number], code, payload, err_word, final_fragment ? f.id : -1);
      end
    endfunction
  endclass

  // VLs that the traffic may use; a generous entry holds 15 frames
  class VlPool;
    int vls[$];
    int uses[int];

    function void choose(int size);
      int all [$];
      vls.delete();
      uses.delete();
      for (int v = 0; v < 512; v++) begin
        all.push_back(v);
      end
      all.shuffle();
      for (int i = 0; i < size; i++) begin
        vls.push_back(all[i]);
        uses[all[i]] = 0;
      end
    endfunction

    function int pick();
      int open [$];
      foreach (vls[i]) begin
        if (uses[vls[i]] < 15) begin
          open.push_back(vls[i]);
          if (open.size() == 4) begin
            break;
          end
        end
      end
      if (open.size() == 0) begin
        $display("BENCH FAIL bench VL pool exhausted");
        $finish;
        return 0;
      end
      begin
        int vl = open[$urandom_range(open.size() - 1, 0)];
        uses[vl] = uses[vl] + 1;
        return vl;
      end
    endfunction
  endclass

endpackage
