module mmrx_policer
  import mmrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             core_ready,

  input  logic [31:0]      tick_increment,
  output logic             tick,
  output logic [23:0]      time_now,

  input  logic             req_valid,
  input  logic [3:0]       req_ctx,
  input  logic [VL_W-1:0]  req_vl,
  input  logic [LEN_W-1:0] req_length,
  output logic             req_ready,
  output logic             done_valid,
  output logic [3:0]       done_ctx,
  output logic             done_accept,

  input  logic             win_valid,
  input  logic             win_write,
  input  logic [8:0]       win_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      win_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             win_busy,
  output logic             win_rdata_valid,
  output logic [63:0]      win_rdata,

  output logic             ram_rd_en,
  output logic [8:0]       ram_rd_index,
  input  logic [63:0]      ram_rd_data,
  output logic             ram_wr_en,
  output logic [8:0]       ram_wr_index,
  output logic [63:0]      ram_wr_data
);

  // request kinds
  localparam logic [1:0] KIND_FRAME = 2'd0;
  localparam logic [1:0] KIND_SCRUB = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_WRITE = 2'd3;

  localparam logic [11:0] FRAME_UNITS = 12'd256;

  // time base, free running
  logic [31:0] fraction;
  logic [31:0] fraction_next;
  logic        carry;

  assign {carry, fraction_next} = {1'b0, fraction} + {1'b0, tick_increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      tick <= 1'b0;
    end else begin
      fraction <= fraction_next;
      tick <= carry;
    end
  end

  // the count follows the tick by one cycle to keep the carry chain out of the increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else if (tick) begin
      time_now <= time_now + 24'd1;
    end
  end

  // pipeline state
  logic             gclk;
  logic             unit_enable;
  logic             init_done;
  logic [8:0]       init_index;
  logic             scrub_pending;
  logic [8:0]       scrub_index;

  logic             s1_valid;
  logic [1:0]       s1_kind;
  logic             s1_table;
  logic [8:0]       s1_index;
  logic [3:0]       s1_ctx;
  logic [LEN_W-1:0] s1_length;

  logic             s2_valid;
  logic [1:0]       s2_kind;
  logic             s2_table;
  logic [8:0]       s2_index;
  logic [3:0]       s2_ctx;
  logic [LEN_W-1:0] s2_length;
  logic [63:0]      s2_entry;

  logic             written_valid;
  logic [8:0]       written_index;
  logic [63:0]      written_entry;

  logic             s2_write;
  logic [63:0]      s2_result;

  assign core_ready = init_done;

  // unit clock gate, open in reset so that simulation applies the reset even without a reset edge
  assign unit_enable = !rst_n | !init_done | win_valid | req_valid | tick | scrub_pending | s1_valid | s2_valid | written_valid;

  mmrx_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // initialization pass
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_index <= '0;
    end else if (!init_done) begin
      init_index <= init_index + 9'd1;
      init_done <= init_index == 9'd511;
    end
  end

  // arbitration: window, then frames, then the scrubber
  logic       take_frame;
  logic       take_scrub;
  logic       s0_valid;
  logic [1:0] s0_kind;
  logic       s0_table;
  logic [8:0] s0_index;

  assign req_ready = init_done & !win_valid;
  assign take_frame = req_valid & req_ready;
  assign take_scrub = scrub_pending & init_done & !win_valid & !req_valid;
  assign s0_valid = win_valid | take_frame | take_scrub;

  always_comb begin
    if (win_valid) begin
      s0_kind = win_write ? KIND_WRITE : KIND_READ;
      s0_index = win_index;
      s0_table = 1'b1;
    end else if (req_valid) begin
      s0_kind = KIND_FRAME;
      s0_index = req_vl[8:0];
      s0_table = req_vl[VL_W-1:9] == '0;
    end else begin
      s0_kind = KIND_SCRUB;
      s0_index = scrub_index;
      s0_table = 1'b1;
    end
  end

  // scrubber, one visit per tick
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_pending <= 1'b0;
      scrub_index <= '0;
    end else begin
      scrub_pending <= tick | (scrub_pending & !take_scrub);
      if (take_scrub) begin
        scrub_index <= scrub_index + 9'd1;
      end
    end
  end

  // cycle 0: read, unless the entry is written back at this same edge
  assign ram_rd_en = s0_valid & s0_table & !(s2_write & s2_index == s0_index);
  assign ram_rd_index = s0_index;

  // cycle 1
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  logic s1_clk;

  mmrx_clock_gate u_s1_gate (
    .clk     (gclk),
    .enable  (s0_valid),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_kind <= s0_kind;
    s1_table <= s0_table;
    s1_index <= s0_index;
    s1_ctx <= req_ctx;
    s1_length <= req_length;
  end

  // newest state first: the request in cycle 2, then the write at the last edge, then the macro
  logic [63:0] s1_entry;

  always_comb begin
    if (s2_write & s2_index == s1_index) begin
      s1_entry = s2_result;
    end else if (written_valid & written_index == s1_index) begin
      s1_entry = written_entry;
    end else begin
      s1_entry = ram_rd_data;
    end
  end

  // cycle 2
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic s2_clk;

  mmrx_clock_gate u_s2_gate (
    .clk     (gclk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_kind <= s1_kind;
    s2_table <= s1_table;
    s2_index <= s1_index;
    s2_ctx <= s1_ctx;
    s2_length <= s1_length;
    s2_entry <= s1_entry;
  end

  // entry fields
  logic        enable;
  logic [2:0]  bag;
  logic [11:0] maximum;
  logic [11:0] cap;
  logic [11:0] account;
  logic [23:0] stamp;

  assign enable = s2_entry[0];
  assign bag = s2_entry[3:1];
  assign maximum = s2_entry[15:4];
  assign cap = s2_entry[27:16];
  assign account = s2_entry[39:28];
  assign stamp = s2_entry[63:40];

  // credit: the account is capped when the elapsed ticks reach the room left times 2^k
  logic [23:0] elapsed;
  logic [12:0] room;
  logic [23:0] room_ticks;
  logic        full;

  assign elapsed = time_now - stamp;
  assign room = {1'b0, cap} - {1'b0, account};
  assign room_ticks = {12'd0, room[11:0]} << bag;
  assign full = room[12] | (room[11:0] == 12'd0) | (elapsed >= room_ticks);

  // below the cap the stamp keeps its low k bits and only the credited ticks are added
  logic [6:0]  low_mask;
  logic        low_borrow;
  logic [11:0] now_units;
  logic [11:0] stamp_units;
  logic [23:0] now_less;
  logic [23:0] credit_stamp;
  logic [11:0] credit_account;
  logic [11:0] spent_account;

  assign low_mask = 7'h7F >> (3'd7 - bag);
  assign low_borrow = (time_now[6:0] & low_mask) < (stamp[6:0] & low_mask);
  assign now_units = 12'(time_now >> bag);
  assign stamp_units = 12'(stamp >> bag);
  assign now_less = time_now - (24'd1 << bag);

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (bit_index < 32'(bag)) begin
        credit_stamp[bit_index] = stamp[bit_index];
      end else if (low_borrow) begin
        credit_stamp[bit_index] = now_less[bit_index];
      end else begin
        credit_stamp[bit_index] = time_now[bit_index];
      end
    end
  end

  // units below the cap fit in 12 bits, so the sums need only the low bits of the units
  assign credit_account = account + now_units - stamp_units - {11'd0, low_borrow};
  assign spent_account = account + now_units - stamp_units - {11'd0, low_borrow} - FRAME_UNITS;

  // a frame is in the account when the cap allows one and the account holds 256 units
  // before or after the credit, because the account never exceeds the cap
  logic [8:0]  need;
  logic [23:0] need_ticks;
  logic        has_frame;
  logic        fits;
  logic        accept;

  assign need = 9'd256 - {1'b0, account[7:0]};
  assign need_ticks = {15'd0, need} << bag;
  assign has_frame = (cap[11:8] != 4'd0) & (full | (account[11:8] != 4'd0) | (elapsed >= need_ticks));
  assign fits = {1'b0, s2_length} <= maximum;
  assign accept = s2_table & enable & fits & has_frame;

  // new account and stamp after a visit
  logic [11:0] visit_account;
  logic [23:0] visit_stamp;

  always_comb begin
    if (s2_kind == KIND_FRAME & accept) begin
      visit_account = full ? cap - FRAME_UNITS : spent_account;
    end else begin
      visit_account = full ? cap : credit_account;
    end
    visit_stamp = full ? time_now : credit_stamp;
  end

  // table write: configuration only, account limited to the new cap, stamp kept unless enabled now
  // an enabled entry is credited under its old settings first, so that ticks spent at the old
  // cap are not credited again under a higher one
  logic [11:0] new_cap;
  logic        enabling;
  logic [11:0] base_account;
  logic [23:0] base_stamp;
  logic [11:0] write_account;
  logic [23:0] write_stamp;

  assign new_cap = win_wdata[27:16];
  assign enabling = win_wdata[0] & !enable;
  assign base_account = enable ? visit_account : account;
  assign base_stamp = enable ? visit_stamp : stamp;

  always_comb begin
    if (enabling) begin
      write_account = new_cap;
      write_stamp = time_now;
    end else if (base_account > new_cap) begin
      write_account = new_cap;
      write_stamp = base_stamp;
    end else begin
      write_account = base_account;
      write_stamp = base_stamp;
    end
  end

  // the window registers cannot change within three cycles of a command, because every APB
  // access takes a handshake round trip, so the write data is taken here rather than stored
  always_comb begin
    s2_result = s2_entry;
    if (s2_kind == KIND_WRITE) begin
      s2_result[27:0] = win_wdata[27:0];
      s2_result[39:28] = write_account;
      s2_result[63:40] = write_stamp;
    end else if (enable) begin
      s2_result[39:28] = visit_account;
      s2_result[63:40] = visit_stamp;
    end
  end

  assign s2_write = s2_valid & s2_table & (s2_kind != KIND_READ);

  // write-back, and the zero writes of the initialization pass
  assign ram_wr_en = s2_write | !init_done;
  assign ram_wr_index = init_done ? s2_index : init_index;
  assign ram_wr_data = init_done ? s2_result : 64'd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= s2_write;
    end
  end

  logic written_clk;

  mmrx_clock_gate u_written_gate (
    .clk     (gclk),
    .enable  (s2_write),
    .scan_en (scan_en),
    .gclk    (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_index <= s2_index;
    written_entry <= s2_result;
  end

  // verdicts and window results
  assign done_valid = s2_valid & (s2_kind == KIND_FRAME);
  assign done_ctx = s2_ctx;
  assign done_accept = accept;

  assign win_busy = win_valid | (s1_valid & s1_kind[1]) | (s2_valid & s2_kind[1]);
  assign win_rdata_valid = s2_valid & (s2_kind == KIND_READ);
  assign win_rdata = s2_entry;

endmodule
