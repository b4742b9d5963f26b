`timescale 1ns/1ps

module mmrx_tb;
  import mmrx_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  real period_ns = 12.8;
  longint cycle = 0;

  // link ports
  logic [7:0] rx_valid = '0;
  logic [7:0] rx_sop = '0;
  logic [7:0] rx_eop = '0;
  logic [7:0] rx_err = '0;
  logic [1:0] rx_bytes [8];
  logic [31:0] rx_data [8];

  // fabric port
  logic fab_valid;
  logic fab_sop;
  logic fab_eop;
  logic fab_ready = 1'b1;
  logic [127:0] fab_data;
  logic [3:0] fab_bytes;
  logic [31:0] fab_desc;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [8:0] scan_out;

  mmrx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rx0_valid   (rx_valid[0]),
    .rx0_sop     (rx_sop[0]),
    .rx0_eop     (rx_eop[0]),
    .rx0_err     (rx_err[0]),
    .rx0_bytes   (rx_bytes[0]),
    .rx0_data    (rx_data[0]),
    .rx1_valid   (rx_valid[1]),
    .rx1_sop     (rx_sop[1]),
    .rx1_eop     (rx_eop[1]),
    .rx1_err     (rx_err[1]),
    .rx1_bytes   (rx_bytes[1]),
    .rx1_data    (rx_data[1]),
    .rx2_valid   (rx_valid[2]),
    .rx2_sop     (rx_sop[2]),
    .rx2_eop     (rx_eop[2]),
    .rx2_err     (rx_err[2]),
    .rx2_bytes   (rx_bytes[2]),
    .rx2_data    (rx_data[2]),
    .rx3_valid   (rx_valid[3]),
    .rx3_sop     (rx_sop[3]),
    .rx3_eop     (rx_eop[3]),
    .rx3_err     (rx_err[3]),
    .rx3_bytes   (rx_bytes[3]),
    .rx3_data    (rx_data[3]),
    .rx4_valid   (rx_valid[4]),
    .rx4_sop     (rx_sop[4]),
    .rx4_eop     (rx_eop[4]),
    .rx4_err     (rx_err[4]),
    .rx4_bytes   (rx_bytes[4]),
    .rx4_data    (rx_data[4]),
    .rx5_valid   (rx_valid[5]),
    .rx5_sop     (rx_sop[5]),
    .rx5_eop     (rx_eop[5]),
    .rx5_err     (rx_err[5]),
    .rx5_bytes   (rx_bytes[5]),
    .rx5_data    (rx_data[5]),
    .rx6_valid   (rx_valid[6]),
    .rx6_sop     (rx_sop[6]),
    .rx6_eop     (rx_eop[6]),
    .rx6_err     (rx_err[6]),
    .rx6_bytes   (rx_bytes[6]),
    .rx6_data    (rx_data[6]),
    .rx7_valid   (rx_valid[7]),
    .rx7_sop     (rx_sop[7]),
    .rx7_eop     (rx_eop[7]),
    .rx7_err     (rx_err[7]),
    .rx7_bytes   (rx_bytes[7]),
    .rx7_data    (rx_data[7]),
    .fab_valid   (fab_valid),
    .fab_sop     (fab_sop),
    .fab_eop     (fab_eop),
    .fab_ready   (fab_ready),
    .fab_data    (fab_data),
    .fab_bytes   (fab_bytes),
    .fab_desc    (fab_desc),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // run control
  string test_name = "";
  string step_name = "reset";
  longint watchdog_cycles = 200000;
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, step %s, cycle %0d)", reason, test_name, step_name, cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // the resets fall at time zero, so that the asynchronous clears see an edge before the first
  // clock edge; a level that is low from the start clears nothing in simulation
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #12.5;
      pclk = ~pclk;
    end
  end

  realtime pclk_rise = 0.0;
  realtime pclk_period = 0.0;

  always @(posedge pclk) begin
    pclk_period = $realtime - pclk_rise;
    pclk_rise = $realtime;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
    end
  end

  // link drivers

  Frame frames [$];
  Link links [8];
  VlPool pool = new;
  bit links_go = 1'b0;

  initial begin
    for (int l = 0; l < 8; l++) begin
      rx_bytes[l] = 2'd0;
      rx_data[l] = 32'd0;
      links[l] = new(l);
    end
  end

  // sop, eop, err, bytes and data only count with valid, so idle cycles carry noise outside the power runs
  bit link_noise = 1'b1;

  always @(negedge clk) begin
    for (int l = 0; l < 8; l++) begin
      bit sent;
      sent = 1'b0;
      if (links_go && links[l].q.size() > 0) begin
        slot_t s;
        s = links[l].q.pop_front();
        sent = s.valid;
        rx_valid[l] <= s.valid;
        rx_sop[l] <= s.sop;
        rx_eop[l] <= s.eop;
        rx_err[l] <= s.err;
        if (s.valid) begin
          rx_bytes[l] <= s.bytes;
          rx_data[l] <= s.data;
        end
        if (s.id >= 0) begin
          frames[s.id].last_word_cycle = cycle;
        end
      end else begin
        rx_valid[l] <= 1'b0;
        rx_sop[l] <= 1'b0;
        rx_eop[l] <= 1'b0;
        rx_err[l] <= 1'b0;
      end
      if (link_noise && !sent) begin
        rx_sop[l] <= 1'($urandom);
        rx_eop[l] <= 1'($urandom);
        rx_err[l] <= 1'($urandom);
        rx_bytes[l] <= 2'($urandom);
        rx_data[l] <= $urandom;
      end
    end
  end

  // link contract, off only in the steps that break it on purpose
  bit contract_check = 1'b1;
  bit gap_open [8];
  int gap_count [8];
  bit [7:0] valid_last = '0;

  initial begin
    for (int l = 0; l < 8; l++) begin
      gap_open[l] = 1'b0;
      gap_count[l] = 0;
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (contract_check && rx_valid[l] && valid_last[l]) begin
        fail($sformatf("link %0d contract: words in consecutive cycles", l));
      end
      if (contract_check && rx_valid[l] && rx_sop[l] && gap_open[l] && gap_count[l] < 8) begin
        fail($sformatf("link %0d contract: sop %0d idle cycles after eop", l, gap_count[l]));
      end
      if (rx_valid[l]) begin
        gap_open[l] = rx_eop[l];
        gap_count[l] = 0;
      end else begin
        gap_count[l] = gap_count[l] + 1;
      end
    end
    valid_last = rx_valid;
  end

  function automatic void push_idle(int link, int count);
    links[link].idle(count);
  endfunction

  function automatic void push_mpacket(int link, bit [7:0] smd, bit [7:0] code, bit [7:0] payload [$],
                                       int err_word = -1, int end_id = -1, bit open = 1'b0);
    links[link].mpacket(smd, code, payload, err_word, end_id, open);
  endfunction

  // pad every link to the same queue length and pace phase, so that they run in lock step
  function automatic void align_links();
    int longest = 0;
    for (int l = 0; l < 8; l++) begin
      if (links[l].q.size() > longest) begin
        longest = links[l].q.size();
      end
    end
    for (int l = 0; l < 8; l++) begin
      push_idle(l, longest - links[l].q.size());
      links[l].word_phase = 0;
      links[l].gap_phase = 0;
    end
  endfunction

  // pads each link so that the eop words of the next mPackets, of these payload sizes, fall in one cycle
  function automatic void align_ends(int payload [8]);
    int ends [8];
    int latest = 0;
    for (int l = 0; l < 8; l++) begin
      ends[l] = links[l].q.size() + 2 * ((payload[l] + 3) / 4);
      if (ends[l] > latest) begin
        latest = ends[l];
      end
    end
    for (int l = 0; l < 8; l++) begin
      push_idle(l, latest - ends[l]);
    end
  endfunction

  task automatic wait_links_empty();
    bit busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = 1'b0;
      for (int l = 0; l < 8; l++) begin
        if (links[l].q.size() > 0) begin
          busy = 1'b1;
        end
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // frames and expectations

  int expect_q [16][$];
  int must_pending = 0;
  int delivered [8];
  int missing [8];
  int may_extra [8];
  int exp_count [8][CODES];
  bit [CODES-1:0] may_codes = '0;
  initial begin
    for (int l = 0; l < 8; l++) begin
      delivered[l] = 0;
      missing[l] = 0;
      may_extra[l] = 0;
      for (int c = 0; c < CODES; c++) begin
        exp_count[l][c] = 0;
      end
    end
  end

  function automatic void add_count(int link, int code, int amount = 1);
    exp_count[link][code] = exp_count[link][code] + amount;
  endfunction

  function automatic Frame make_frame(int link, bit express, int length, fate_t fate = MUST, int vl = -1);
    Frame f = new(frames.size(), link, express, length, (vl < 0) ? pool.pick() : vl, fate);
    frames.push_back(f);
    if (fate != NEVER) begin
      expect_q[link * 2 + int'(express)].push_back(f.id);
    end
    if (fate == MUST) begin
      must_pending++;
    end
    return f;
  endfunction

  function automatic void send_frame(Frame f, int err_word = -1);
    links[f.link].whole(f, err_word);
  endfunction

  function automatic void start_preemptable(Frame f, int cuts [$]);
    links[f.link].start_preemptable(f, cuts);
  endfunction

  function automatic void send_fragment(Frame f, int cuts [$], int index, int err_word = -1,
                                        int code_value = -1, int number_value = -1, bit bad_mcrc = 1'b0);
    links[f.link].fragment(f, cuts, index, err_word, code_value, number_value, bad_mcrc);
  endfunction

  // a whole preempted frame with express frames between its fragments
  function automatic void send_fragments(Frame f, int cuts [$], int express_between = 1, int filler_length = 0);
    start_preemptable(f, cuts);
    for (int i = 0; i <= cuts.size(); i++) begin
      send_fragment(f, cuts, i);
      if (i < cuts.size()) begin
        for (int e = 0; e < express_between; e++) begin
          int length = (filler_length > 0) ? filler_length : $urandom_range(100, 64);
          send_frame(make_frame(f.link, 1'b1, length));
        end
      end
    end
  endfunction

  function automatic void random_cuts(int length, int pieces, ref int cuts [$]);
    int piece = length / pieces;
    cuts.delete();
    for (int i = 1; i < pieces; i++) begin
      cuts.push_back(i * piece + $urandom_range(piece / 4, 0) - piece / 8);
    end
  endfunction

  function automatic int random_length();
    int pick = $urandom_range(99, 0);
    if (pick < 40) begin
      return $urandom_range(128, 64);
    end else if (pick < 80) begin
      return $urandom_range(600, 129);
    end
    return $urandom_range(1518, 601);
  endfunction

  // one frame of ordinary traffic: express, whole preemptable, or preempted
  function automatic void send_traffic(int link, int length, int express_percent, int preempt_percent);
    bit express = ($urandom_range(99, 0) < express_percent);
    Frame f = make_frame(link, express, length);
    if (!express && length >= 128 && $urandom_range(99, 0) < preempt_percent) begin
      int cuts [$];
      random_cuts(length, $urandom_range(4, 2), cuts);
      send_fragments(f, cuts, $urandom_range(2, 0));
    end else begin
      send_frame(f);
    end
  endfunction

  // fabric port

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_hold = 0;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: fab_ready <= 1'b1;
      READY_LOW: fab_ready <= 1'b0;
      default: begin
        if (ready_hold > 0) begin
          ready_hold = ready_hold - 1;
        end else begin
          fab_ready <= ($urandom_range(99, 0) < ready_percent);
          ready_hold = ($urandom_range(9, 0) == 0) ? $urandom_range(60, 1) : 0;
        end
      end
    endcase
  end

  bit monitor_on = 1'b0;
  bit fabric_quiet = 1'b0;
  bit in_frame = 1'b0;
  bit held = 1'b0;
  bit [127:0] held_data;
  bit [3:0] held_bytes;
  bit [31:0] held_desc;
  bit held_sop;
  bit held_eop;
  bit [31:0] frame_desc;
  bit [7:0] frame_bytes [$];
  longint beats = 0;
  bit measure_latency = 1'b0;
  longint latency_max = -1;
  int latency_count = 0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (fabric_quiet && fab_valid) begin
        fail("fab_valid high while the core is in reset or initialization");
      end
      if (held) begin
        if (!fab_valid) begin
          fail("fab_valid fell while fab_ready was low");
        end else if (fab_data != held_data || fab_bytes != held_bytes || fab_desc != held_desc
                     || fab_sop != held_sop || fab_eop != held_eop) begin
          fail("held beat changed while fab_ready was low");
        end
      end
      if (fab_valid && fab_sop && !held && measure_latency) begin
        take_latency();
      end
      held = fab_valid && !fab_ready;
      held_data = fab_data;
      held_bytes = fab_bytes;
      held_desc = fab_desc;
      held_sop = fab_sop;
      held_eop = fab_eop;
      if (fab_valid && fab_ready) begin
        take_beat();
      end
    end
  end

  function automatic void take_latency();
    int id = int'(fab_data[95:64]);
    if (id >= 0 && id < frames.size() && frames[id].last_word_cycle >= 0) begin
      longint latency = cycle - frames[id].last_word_cycle;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      latency_count++;
    end
  endfunction

  function automatic void take_beat();
    int count;
    if (!in_frame) begin
      if (!fab_sop) begin
        fail("beat without sop outside a frame");
      end
      in_frame = 1'b1;
      frame_desc = fab_desc;
      frame_bytes.delete();
    end else begin
      if (fab_sop) begin
        fail("sop inside a frame");
      end
      if (fab_desc != frame_desc) begin
        fail($sformatf("fab_desc changed within a frame: %h then %h", frame_desc, fab_desc));
      end
    end
    if (!fab_eop && fab_bytes != 4'd15) begin
      fail($sformatf("fab_bytes %0d on a beat that is not the last", fab_bytes));
    end
    count = fab_eop ? int'(fab_bytes) + 1 : 16;
    for (int b = 0; b < count; b++) begin
      frame_bytes.push_back(fab_data[8 * b +: 8]);
    end
    beats++;
    if (fab_eop) begin
      in_frame = 1'b0;
      check_frame();
    end
  endfunction

  // ids of the delivered frames, in the order the fabric port gave them
  int delivery_order[$];

  function automatic void check_frame();
    int length = frame_bytes.size();
    int id;
    int context_index;
    Frame f;
    if (length < 12) begin
      fail($sformatf("frame of %0d bytes delivered", length));
      return;
    end
    id = {frame_bytes[11], frame_bytes[10], frame_bytes[9], frame_bytes[8]};
    if (id < 0 || id >= frames.size()) begin
      fail($sformatf("unknown frame delivered (descriptor %h)", frame_desc));
      return;
    end
    f = frames[id];
    if (f.fate == NEVER) begin
      fail($sformatf("frame %0d (link %0d) should have been dropped but was delivered", id, f.link));
    end
    if (f.delivered) begin
      fail($sformatf("frame %0d delivered twice", id));
    end
    if (frame_desc != f.descriptor()) begin
      fail($sformatf("frame %0d descriptor %h, expected %h", id, frame_desc, f.descriptor()));
    end
    if (length != f.length()) begin
      fail($sformatf("frame %0d has %0d bytes, expected %0d", id, length, f.length()));
    end
    for (int i = 0; i < length; i++) begin
      if (frame_bytes[i] != f.data[i]) begin
        fail($sformatf("frame %0d byte %0d is %h, expected %h", id, i, frame_bytes[i], f.data[i]));
        break;
      end
    end
    context_index = f.link * 2 + int'(f.express);
    while (expect_q[context_index].size() > 0 && expect_q[context_index][0] != id) begin
      Frame skipped = frames[expect_q[context_index][0]];
      if (skipped.fate == MUST) begin
        fail($sformatf("frame %0d (link %0d, %s, %0d bytes, last word in cycle %0d) lost or overtaken by frame %0d",
                       skipped.id, skipped.link, skipped.express ? "express" : "preemptable", skipped.length(),
                       skipped.last_word_cycle, id));
      end
      missing[skipped.link]++;
      void'(expect_q[context_index].pop_front());
    end
    if (expect_q[context_index].size() == 0) begin
      fail($sformatf("frame %0d (link %0d) delivered out of order", id, f.link));
      return;
    end
    void'(expect_q[context_index].pop_front());
    delivery_order.push_back(id);
    f.delivered = 1'b1;
    delivered[f.link]++;
    if (f.fate == MUST) begin
      must_pending--;
    end
  endfunction

  task automatic wait_delivered(int timeout);
    int waited = 0;
    while (must_pending > 0 || in_frame) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        report_pending();
        fail($sformatf("%0d frames not delivered", must_pending));
      end
    end
  endtask

  function automatic void report_pending();
    for (int c = 0; c < 16; c++) begin
      if (expect_q[c].size() > 0) begin
        Frame f = frames[expect_q[c][0]];
        $display("pending: link %0d %s frame %0d of %0d bytes, %0d more behind it", f.link,
                 f.express ? "express" : "preemptable", f.id, f.length(), expect_q[c].size() - 1);
      end
    end
  endfunction

  // apb master

  // one process drives the bus, so that callers stay small
  typedef enum int {APB_FULL, APB_START, APB_FINISH, APB_ABORT} apb_op_t;
  apb_op_t apb_op = APB_FULL;
  bit apb_busy = 1'b0;
  bit apb_op_write;
  bit [11:0] apb_op_address;
  bit [31:0] apb_op_wdata;
  bit [31:0] apb_op_rdata;
  bit apb_op_error;

  initial begin
    forever begin
      wait (apb_busy);
      if (apb_op == APB_ABORT) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      if (apb_op == APB_FULL || apb_op == APB_START) begin
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_op_write;
        apb_paddr = apb_op_address;
        apb_pwdata = apb_op_wdata;
        @(negedge pclk);
        apb_penable = 1'b1;
      end
      if (apb_op == APB_FULL || apb_op == APB_FINISH) begin
        int waited;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (apb_pready) begin
            break;
          end
          waited++;
          if (waited > 8000) begin
            fail($sformatf("apb access to %h never completed", apb_paddr));
          end
        end
        apb_op_rdata = apb_prdata;
        apb_op_error = apb_pslverr;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_busy = 1'b0;
    end
  end

  task automatic apb_call(apb_op_t op, bit write = 1'b0, bit [11:0] address = '0, bit [31:0] wdata = '0);
    apb_op = op;
    apb_op_write = write;
    apb_op_address = address;
    apb_op_wdata = wdata;
    apb_busy = 1'b1;
    wait (!apb_busy);
  endtask

  task automatic apb_start(bit write, bit [11:0] address, bit [31:0] wdata);
    apb_call(APB_START, write, address, wdata);
  endtask

  task automatic apb_finish(output bit [31:0] rdata, output bit error);
    apb_call(APB_FINISH);
    rdata = apb_op_rdata;
    error = apb_op_error;
  endtask

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                            output bit error);
    apb_call(APB_FULL, write, address, wdata);
    rdata = apb_op_rdata;
    error = apb_op_error;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    bit error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error) begin
      fail($sformatf("apb write to %h answered pslverr", address));
    end
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] rdata);
    bit error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error) begin
      fail($sformatf("apb read of %h answered pslverr", address));
    end
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h", address, rdata, value));
    end
  endtask

  task automatic apb_expect_error(bit write, bit [11:0] address);
    bit [31:0] rdata;
    bit error;
    apb_access(write, address, 32'hA5A5A5A5, rdata, error);
    if (!error) begin
      fail($sformatf("apb %s of %h answered without pslverr", write ? "write" : "read", address));
    end
    if (!write && rdata != 32'd0) begin
      fail($sformatf("refused read of %h returned %h", address, rdata));
    end
  endtask

  function automatic bit [11:0] counter_address(int link, int code);
    return REG_COUNTERS + 12'(link * 'h40 + code * 4);
  endfunction

  // policer table

  function automatic bit [63:0] table_entry(bit enable, int bag, int maximum, int cap);
    return {24'd0, 12'd0, 12'(cap), 12'(maximum), 3'(bag), enable};
  endfunction

  task automatic table_idle();
    bit [31:0] rdata;
    for (int tries = 0; tries < 50; tries++) begin
      apb_read(REG_TABLE_COMMAND, rdata);
      if (!rdata[0]) begin
        return;
      end
    end
    fail("TABLE_COMMAND stays busy");
  endtask

  task automatic table_write(int index, bit [63:0] entry);
    apb_write(REG_TABLE_INDEX, 32'(index));
    apb_write(REG_TABLE_DATA0, entry[31:0]);
    apb_write(REG_TABLE_DATA1, entry[63:32]);
    apb_write(REG_TABLE_COMMAND, 32'd2);
    table_idle();
  endtask

  task automatic table_read(int index, output bit [63:0] entry);
    bit [31:0] low;
    bit [31:0] high;
    apb_write(REG_TABLE_INDEX, 32'(index));
    apb_write(REG_TABLE_COMMAND, 32'd1);
    table_idle();
    apb_read(REG_TABLE_DATA0, low);
    apb_read(REG_TABLE_DATA1, high);
    entry = {high, low};
  endtask

  // every VL that the generated traffic uses gets BAG 1 ms, 1,518 bytes and the largest cap
  task automatic program_used_vls();
    bit [63:0] entry = table_entry(1'b1, 0, 1518, 4095);
    apb_write(REG_TABLE_DATA0, entry[31:0]);
    apb_write(REG_TABLE_DATA1, entry[63:32]);
    foreach (pool.uses[vl]) begin
      if (pool.uses[vl] > 0) begin
        apb_write(REG_TABLE_INDEX, 32'(vl));
        apb_write(REG_TABLE_COMMAND, 32'd2);
        table_idle();
      end
    end
  endtask

  // reset, initialization and end of run

  task automatic reset_block();
    bit [31:0] status;
    monitor_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    monitor_on = 1'b1;
    apb_read(REG_STATUS, status);
    if (status != 32'h00008001) begin
      fail($sformatf("STATUS after initialization is %h", status));
    end
    step_name = "traffic";
  endtask

  task automatic check_idle_status();
    bit [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      apb_read(REG_STATUS, status);
      if (status == 32'h00008001) begin
        return;
      end
    end
    fail($sformatf("STATUS %h at the end: %0d free segments, %0d overflow frames, %0d queued", status,
                   status[15:8], status[23:16], status[29:24]));
  endtask

  task automatic check_counters();
    for (int l = 0; l < 8; l++) begin
      int may_total = 0;
      for (int c = 0; c < CODES; c++) begin
        bit [31:0] value;
        int expected = (c == CNT_ACCEPT) ? delivered[l] : exp_count[l][c];
        apb_read(counter_address(l, c), value);
        if (may_codes[c]) begin
          may_total += int'(value) - expected;
          if (int'(value) < expected) begin
            fail($sformatf("link %0d counter %0d is %0d, expected at least %0d", l, c, value, expected));
          end
        end else if (value != 32'(expected > 'hFFFF ? 'hFFFF : expected)) begin
          fail($sformatf("link %0d counter %0d is %0d, expected %0d", l, c, value, expected));
        end
      end
      if (may_total != missing[l] + may_extra[l]) begin
        fail($sformatf("link %0d lost %0d frames and dropped %0d bad ones, but its drop counters add %0d", l,
                       missing[l], may_extra[l], may_total));
      end
    end
  endtask

  task automatic finish_run();
    wait_links_empty();
    wait_delivered(60000);
    repeat (300) @(posedge clk);
    if (in_frame) begin
      fail("frame still open at the end");
    end
    check_idle_status();
    for (int c = 0; c < 16; c++) begin
      while (expect_q[c].size() > 0) begin
        Frame f = frames[expect_q[c].pop_front()];
        missing[f.link]++;
      end
    end
    check_counters();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // each run in its own process, which keeps the simulator's code small
  function automatic bit chosen(string name);
    string requested;
    if (!$value$plusargs("test=%s", requested)) begin
      requested = "workload";
    end
    if (requested == name) begin
      test_name = name;
    end
    return requested == name;
  endfunction

  initial begin
    string requested;
    if (!$value$plusargs("test=%s", requested)) begin
      requested = "workload";
    end
    if (!(requested inside {"workload", "idle", "latency", "saturate", "errors", "exhaust", "backpressure", "queue",
                            "policer", "apb", "reset", "preempt", "staging", "staging_drop", "splice_wait",
                            "close_overrun", "nobuf_stall", "splice_owed", "splice_commit", "late_end",
                            "abandon_after_end", "staging_replay", "nobuf_start", "reclaim_rate",
                            "reclaim_need"})) begin
      fail($sformatf("unknown test %s", requested));
    end
  end

  initial begin
    if (chosen("workload")) begin
      test_workload();
    end
  end

  initial begin
    if (chosen("idle")) begin
      test_idle();
    end
  end

  initial begin
    if (chosen("latency")) begin
      test_latency();
    end
  end

  initial begin
    if (chosen("saturate")) begin
      test_saturate();
    end
  end

  initial begin
    if (chosen("errors")) begin
      test_errors();
    end
  end

  initial begin
    if (chosen("exhaust")) begin
      test_exhaust();
    end
  end

  initial begin
    if (chosen("backpressure")) begin
      test_backpressure();
    end
  end

  initial begin
    if (chosen("queue")) begin
      test_queue();
    end
  end

  initial begin
    if (chosen("policer")) begin
      test_policer();
    end
  end

  initial begin
    if (chosen("apb")) begin
      test_apb();
    end
  end

  initial begin
    if (chosen("reset")) begin
      test_reset();
    end
  end

  initial begin
    if (chosen("preempt")) begin
      test_preempt();
    end
  end

  initial begin
    if (chosen("staging")) begin
      test_staging();
    end
  end

  initial begin
    if (chosen("staging_drop")) begin
      test_staging_drop();
    end
  end

  initial begin
    if (chosen("late_end")) begin
      test_late_end(0);
    end
  end

  initial begin
    if (chosen("abandon_after_end")) begin
      test_late_end(1);
    end
  end

  initial begin
    if (chosen("staging_replay")) begin
      test_staging_replay();
    end
  end

  initial begin
    if (chosen("splice_wait")) begin
      test_splice_wait();
    end
  end

  initial begin
    if (chosen("splice_owed")) begin
      test_splice_owed();
    end
  end

  initial begin
    if (chosen("close_overrun")) begin
      test_close_overrun();
    end
  end

  initial begin
    if (chosen("splice_commit")) begin
      test_splice_commit();
    end
  end

  initial begin
    if (chosen("nobuf_stall")) begin
      test_nobuf_stall();
    end
  end

  initial begin
    if (chosen("nobuf_start")) begin
      test_nobuf_start();
    end
  end

  initial begin
    if (chosen("reclaim_rate")) begin
      test_reclaim_rate();
    end
  end

  initial begin
    if (chosen("reclaim_need")) begin
      test_reclaim_need();
    end
  end

  // common steps

  task automatic program_pool();
    int saved [int] = pool.uses;
    foreach (pool.vls[i]) begin
      pool.uses[pool.vls[i]] = 1;
    end
    program_used_vls();
    pool.uses = saved;
  endtask

  task automatic start_links(int pool_size, bit fast);
    pool.choose(pool_size);
    program_pool();
    for (int l = 0; l < 8; l++) begin
      links[l].fast = fast;
    end
    links_go = 1'b1;
  endtask

  task automatic go_links();
    program_used_vls();
    @(negedge clk);
    links_go = 1'b1;
  endtask

  function automatic void forget_expectations();
    for (int c = 0; c < 16; c++) begin
      expect_q[c].delete();
    end
    must_pending = 0;
    in_frame = 1'b0;
    for (int l = 0; l < 8; l++) begin
      delivered[l] = 0;
      missing[l] = 0;
      may_extra[l] = 0;
      for (int c = 0; c < CODES; c++) begin
        exp_count[l][c] = 0;
      end
    end
  endfunction

  function automatic void flush_links();
    for (int l = 0; l < 8; l++) begin
      links[l].q.delete();
      push_idle(l, 10);
    end
  endfunction

  function automatic void print_figure(string name, real value, int decimals = 0);
    if (decimals == 0) begin
      $display("FIGURE %s %0d", name, longint'(value));
    end else begin
      $display("FIGURE %s %.3f", name, value);
    end
  endfunction

  // workload: eight links at 1 Gb/s with preemption, fabric always ready

  task automatic test_workload();
    int traffic_cycles = 24000;
    watchdog_cycles = 80000;
    link_noise = 1'b0;
    reset_block();
    pool.choose(300);
    for (int l = 0; l < 8; l++) begin
      while (links[l].q.size() < traffic_cycles) begin
        send_traffic(l, random_length(), 30, 40);
      end
    end
    program_used_vls();
    print_figure("traffic_start_ns", $realtime);
    links_go = 1'b1;
    wait_links_empty();
    print_figure("traffic_end_ns", $realtime);
    finish_run();
  endtask

  // idle: a short burst, then nothing

  task automatic test_idle();
    watchdog_cycles = 30000;
    link_noise = 1'b0;
    reset_block();
    start_links(8, 1'b0);
    for (int l = 0; l < 8; l++) begin
      send_traffic(l, random_length(), 50, 50);
    end
    wait_links_empty();
    wait_delivered(5000);
    repeat (100) @(posedge clk);
    print_figure("idle_start_ns", $realtime);
    repeat (8000) @(posedge clk);
    print_figure("idle_end_ns", $realtime);
    finish_run();
  endtask

  // latency: one frame at a time on every link and class

  task automatic test_latency();
    int lengths [$] = '{64, 65, 66, 67, 68, 79, 80, 81, 95, 96, 97, 100, 127, 128, 129, 130, 143, 144, 160, 200,
                        255, 256, 257, 300};
    int frames_sent = 0;
    watchdog_cycles = 40000;
    reset_block();
    start_links(8, 1'b0);
    measure_latency = 1'b1;
    for (int l = 0; l < 8; l++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int length = lengths[(l * 3 + kind) % lengths.size()];
        Frame f = make_frame(l, kind == 0, length);
        if (kind == 2) begin
          int cuts [$];
          cuts.push_back(length / 2 + l);
          send_fragments(f, cuts, 0);
        end else begin
          send_frame(f);
        end
        frames_sent++;
        wait_links_empty();
        wait_delivered(2000);
        repeat (20) @(posedge clk);
      end
    end
    measure_latency = 1'b0;
    if (latency_count != frames_sent) begin
      fail($sformatf("latency measured for %0d of %0d frames", latency_count, frames_sent));
    end
    print_figure("latency_cycles", real'(latency_max));
    finish_run();
  endtask

  // saturation: every link at the contract's limit, then in lock step

  task automatic test_saturate();
    int steady_cycles = 12000;
    int warmup_cycles = 2000;
    int shortest;
    longint offered = 0;
    longint window_start;
    longint window_end;
    longint beats_start;
    real lines_per_cycle;
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(200);

    // independent random traffic, a quarter express
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
      while (links[l].q.size() < steady_cycles) begin
        int length = $urandom_range(1518, 64);
        offered += (length + 15) / 16;
        send_frame(make_frame(l, $urandom_range(3, 0) == 0, length));
      end
    end
    shortest = links[0].q.size();
    for (int l = 1; l < 8; l++) begin
      if (links[l].q.size() < shortest) begin
        shortest = links[l].q.size();
      end
    end
    align_links();

    // lock step, the next sop at the earliest
    for (int r = 0; r < 12; r++) begin
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, 1'b1, 68));
      end
    end
    for (int r = 0; r < 8; r++) begin
      int length = $urandom_range(1518, 64);
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, r % 4 == 0, length));
      end
    end

    program_used_vls();
    @(negedge clk);
    links_go = 1'b1;
    window_start = cycle + warmup_cycles;
    window_end = cycle + shortest;
    wait (cycle >= window_start);
    beats_start = beats;
    wait (cycle >= window_end);
    lines_per_cycle = real'(beats - beats_start) / real'(window_end - window_start);
    $display("offered about %.3f lines per cycle", real'(offered) / real'(steady_cycles));
    print_figure("fabric_lines_per_cycle", lines_per_cycle, 3);
    finish_run();
  endtask

  // errors: every drop cause of the receiver on every link, each followed by a good frame

  function automatic void error_case(int l, int kind);
    int cuts [$];
    bit [7:0] payload [$];
    bit [7:0] filler [$];
    Frame f;
    for (int i = 0; i < 60; i++) begin
      filler.push_back(8'($urandom));
    end
    case (kind)
      0: begin
        // lost final fragment after 62 lines and 8 bytes (review E1)
        f = make_frame(l, 1'b0, 1200, NEVER);
        cuts = '{600, 1000};
        start_preemptable(f, cuts);
        send_fragment(f, cuts, 0);
        send_frame(make_frame(l, 1'b1, 80));
        send_fragment(f, cuts, 1);
        add_count(l, CNT_SMD);
        send_frame(make_frame(l, 1'b0, 200));
      end
      1: begin
        // wrong frame number, then the right fragment is ignored
        f = make_frame(l, 1'b0, 300, NEVER);
        cuts = '{150};
        start_preemptable(f, cuts);
        send_fragment(f, cuts, 0);
        send_fragment(f, cuts, 1, -1, -1, (f.number + 1) % 4);
        add_count(l, CNT_SMD);
        send_fragment(f, cuts, 1);
        send_frame(make_frame(l, 1'b0, 150));
      end
      2: begin
        // wrong fragment count
        f = make_frame(l, 1'b0, 500, NEVER);
        cuts = '{200, 350};
        start_preemptable(f, cuts);
        send_fragment(f, cuts, 0);
        send_fragment(f, cuts, 1, -1, SMD_S[1]);
        add_count(l, CNT_SMD);
        send_fragment(f, cuts, 1);
        send_fragment(f, cuts, 2);
        send_frame(make_frame(l, 1'b0, 333));
      end
      3: begin
        // unknown fragment count code
        f = make_frame(l, 1'b0, 300, NEVER);
        cuts = '{100};
        start_preemptable(f, cuts);
        send_fragment(f, cuts, 0);
        send_fragment(f, cuts, 1, -1, 8'h00);
        add_count(l, CNT_SMD);
        send_frame(make_frame(l, 1'b0, 64));
      end
      4: begin
        // continuation with no frame, which is counted only when no frame was dropped before it
        send_frame(make_frame(l, 1'b0, 64));
        f = make_frame(l, 1'b0, 300, NEVER);
        cuts = '{100};
        f.number = links[l].number;
        send_fragment(f, cuts, 1);
        add_count(l, CNT_SMD);
        send_frame(make_frame(l, 1'b0, 99));
      end
      5: begin
        // rx_err in the middle fragment
        f = make_frame(l, 1'b0, 900, NEVER);
        cuts = '{300, 600};
        start_preemptable(f, cuts);
        send_fragment(f, cuts, 0);
        send_frame(make_frame(l, 1'b1, 70));
        send_fragment(f, cuts, 1, 20);
        add_count(l, CNT_RXERR);
        send_fragment(f, cuts, 2);
        send_frame(make_frame(l, 1'b0, 128));
      end
      6: begin
        // rx_err on an express frame and on an eop word
        send_frame(make_frame(l, 1'b1, 200, NEVER), 6);
        send_frame(make_frame(l, 1'b1, 201));
        send_frame(make_frame(l, 1'b0, 64, NEVER), 16);
        add_count(l, CNT_RXERR, 2);
        send_frame(make_frame(l, 1'b0, 65));
      end
      7: begin
        // sop while the mPacket is open, after a long and after the shortest pause
        f = make_frame(l, 1'b1, 400, NEVER);
        push_mpacket(l, SMD_E, 8'h00, f.data, -1, -1, 1'b1);
        push_idle(l, 12);
        send_frame(make_frame(l, 1'b1, 90));
        f = make_frame(l, 1'b1, 130, NEVER);
        push_mpacket(l, SMD_E, 8'h00, f.data, -1, -1, 1'b1);
        push_idle(l, 1);
        add_count(l, CNT_RXERR, 2);
        send_frame(make_frame(l, 1'b1, 91));
      end
      8: begin
        // longest frames, and one byte more (review E4)
        send_frame(make_frame(l, 1'b1, 1518));
        send_frame(make_frame(l, 1'b1, 1519, NEVER));
        send_frame(make_frame(l, 1'b0, 1600, NEVER));
        add_count(l, CNT_OVERSIZE, 2);
        send_frame(make_frame(l, 1'b0, 1518));
      end
      9: begin
        // oversize across fragments, and jabber ended by the next sop
        f = make_frame(l, 1'b0, 1800, NEVER);
        cuts = '{1000, 1600};
        send_fragments(f, cuts, 1);
        f = make_frame(l, 1'b1, 2000, NEVER);
        push_mpacket(l, SMD_E, 8'h00, f.data, -1, -1, 1'b1);
        push_idle(l, 12);
        add_count(l, CNT_OVERSIZE, 2);
        send_frame(make_frame(l, 1'b1, 100));
        send_frame(make_frame(l, 1'b0, 100));
      end
      10: begin
        // bad FCS on both classes
        f = make_frame(l, 1'b1, 300, NEVER);
        f.data[150] = f.data[150] ^ 8'h01;
        send_frame(f);
        send_frame(make_frame(l, 1'b1, 300));
        f = make_frame(l, 1'b0, 500, NEVER);
        f.data[499] = f.data[499] ^ 8'h80;
        send_frame(f);
        add_count(l, CNT_CRC, 2);
        send_frame(make_frame(l, 1'b0, 500));
      end
      11: begin
        // bad mCRC, bad FCS after fragments, and an express frame that ends in an mCRC
        f = make_frame(l, 1'b0, 600, NEVER);
        cuts = '{200, 400};
        start_preemptable(f, cuts);
        send_fragment(f, cuts, 0, -1, -1, -1, 1'b1);
        send_frame(make_frame(l, 1'b1, 64));
        send_fragment(f, cuts, 1);
        send_fragment(f, cuts, 2);
        send_frame(make_frame(l, 1'b0, 77));
        f = make_frame(l, 1'b0, 600, NEVER);
        f.data[598] = f.data[598] ^ 8'h04;
        cuts = '{300};
        send_fragments(f, cuts, 1);
        send_frame(make_frame(l, 1'b0, 78));
        f = make_frame(l, 1'b1, 200, NEVER);
        f.bytes(0, 196, payload);
        f.append_mcrc(196, payload);
        push_mpacket(l, SMD_E, 8'h00, payload);
        add_count(l, CNT_CRC, 3);
        send_frame(make_frame(l, 1'b1, 79));
      end
      12: begin
        // runts, and mPackets too short for a CRC
        send_frame(make_frame(l, 1'b1, 63, NEVER));
        send_frame(make_frame(l, 1'b1, 64));
        send_frame(make_frame(l, 1'b0, 60, NEVER));
        send_frame(make_frame(l, 1'b0, 64));
        f = make_frame(l, 1'b0, 50, NEVER);
        cuts = '{24};
        send_fragments(f, cuts, 1);
        add_count(l, CNT_RUNT, 3);
        payload = '{8'h03, 8'h00};
        push_mpacket(l, SMD_E, 8'h00, payload);
        payload.delete();
        push_mpacket(l, SMD_E, 8'h00, payload);
        add_count(l, CNT_CRC, 2);
        send_frame(make_frame(l, 1'b1, 65));
      end
      13: begin
        // verify, respond and unknown SMD codes
        push_mpacket(l, SMD_V, 8'h00, filler);
        push_mpacket(l, SMD_R, 8'h00, filler);
        add_count(l, CNT_VERIFY, 2);
        push_mpacket(l, 8'h55, 8'h00, filler);
        push_mpacket(l, 8'h00, 8'h00, filler);
        add_count(l, CNT_SMD, 2);
        send_frame(make_frame(l, 1'b0, 100));
      end
      default: begin
        // unknown SMD and SMD-V between fragments leave the frame going
        f = make_frame(l, 1'b0, 700);
        cuts = '{250, 500};
        start_preemptable(f, cuts);
        send_fragment(f, cuts, 0);
        push_mpacket(l, 8'hAA, 8'h00, filler);
        add_count(l, CNT_SMD);
        send_fragment(f, cuts, 1);
        push_mpacket(l, SMD_V, 8'h00, filler);
        add_count(l, CNT_VERIFY);
        send_frame(make_frame(l, 1'b1, 66));
        send_fragment(f, cuts, 2);
      end
    endcase
  endfunction

  task automatic test_errors();
    int kinds [$];
    int longest;
    watchdog_cycles = 120000;
    reset_block();
    pool.choose(150);

    // every case on every link, in another order on each
    for (int l = 0; l < 8; l++) begin
      kinds.delete();
      for (int k = 0; k < 15; k++) begin
        kinds.push_back(k);
      end
      kinds.shuffle();
      foreach (kinds[i]) begin
        error_case(l, kinds[i]);
        send_traffic(l, random_length(), 30, 40);
      end
    end

    // drops under contention: lock step at the contract's limit
    longest = 0;
    for (int l = 0; l < 8; l++) begin
      if (links[l].q.size() > longest) begin
        longest = links[l].q.size();
      end
    end
    for (int l = 0; l < 8; l++) begin
      while (links[l].q.size() < longest) begin
        send_traffic(l, random_length(), 30, 40);
      end
    end
    align_links();
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end
    for (int r = 0; r < 64; r++) begin
      int base = $urandom_range(300, 64);
      int sizes [8];
      bit express = $urandom_range(1, 0);
      for (int l = 0; l < 8; l++) begin
        sizes[l] = base + 16 * (l % 2) * (r % 2);
      end
      align_ends(sizes);
      for (int l = 0; l < 8; l++) begin
        int length = sizes[l];
        int kind = $urandom_range(1, 0);
        Frame f = make_frame(l, express, length, kind == 0 ? NEVER : MUST);
        if (kind == 0) begin
          if ($urandom_range(2, 0) == 0) begin
            f.data[length - 3] = ~f.data[length - 3];
            send_frame(f);
            add_count(l, CNT_CRC);
          end else begin
            // the word after a line is complete, while that line may still wait for its bank
            send_frame(f, 4 * $urandom_range(((length + 3) / 4 - 1) / 4, 1) + 1);
            add_count(l, CNT_RXERR);
          end
        end else begin
          send_frame(f);
        end
      end
    end
    go_links();
    wait_links_empty();
    wait_delivered(20000);
    errors_beyond_contract();

    // link 7's next express frame is dropped while the splice of the frame before still waits
    retire_queue_step(1'b0, 8);
    preemptable_owed_step(4, 2, 10, 10, '{80, 100, 100, 80, 100, 88, 80});

    // Link 1's preemptable context is abandoned with the others'. The append of link 1's express
    // frame has just left the retire pointer on context 3, and its descriptor line waits for bank 1
    // until all 15 other contexts wait to retire, so the pointer reaches context 2 last. The idle
    // cycles and lengths come from a search in the simulator.
    preemptable_owed_step(1, 3, 23, 18, '{96, 100, 100, 96, 100, 104, 96});
    finish_run();
  endtask

  // VLs for each link that no other step uses, each with credit for 15 frames
  int spare_vl [8][5];

  task automatic program_spare_vls();
    int vl = 511;
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 5; k++) begin
        while (pool.uses.exists(vl)) begin
          vl--;
        end
        spare_vl[l][k] = vl;
        pool.uses[vl] = 15;
        table_write(vl, table_entry(1'b1, 0, 1518, 4095));
      end
    end
  endtask

  // Words in consecutive cycles break the link contract, but the outcome is still defined: a sop
  // inside an open mPacket drops the open frame as an rx error and starts the new one, and a line
  // that misses its bank drops its frame as a staging overrun.
  task automatic errors_beyond_contract();
    int first;
    int lost [16];
    contract_check = 1'b0;
    program_spare_vls();

    // the new frame's start event waits behind the drop, so it meets the frame's first word in staging
    step_name = "sop inside an open mPacket, words in consecutive cycles";
    for (int l = 0; l < 8; l++) begin
      for (int express = 1; express >= 0; express--) begin
        Frame f = make_frame(l, 1'(express), 120, NEVER, spare_vl[l][0]);
        links[l].burst = 1'b1;
        push_mpacket(l, express ? SMD_E : links[l].next_smd_s(), 8'h00, f.data, -1, -1, 1'b1);
        add_count(l, CNT_RXERR);
        send_frame(make_frame(l, 1'(express), 100 + 4 * l + express, MUST, spare_vl[l][0]));
        links[l].burst = 1'b0;
        wait_links_empty();
      end
    end
    wait_delivered(5000);

    // each round a burst on every link in lock step, then a frame of the same class at the
    // contract's pace, which must pass whatever the burst left behind in its context. a class
    // keeps its link for two rounds, since which lines miss their bank follows the round's parity.
    step_name = "staging overruns, every link in lock step with words in consecutive cycles";
    may_codes[CNT_OVERRUN] = 1'b1;
    first = frames.size();
    align_links();
    for (int r = 0; r < 16; r++) begin
      for (int l = 0; l < 8; l++) begin
        bit express = 1'((r / 2 + l) % 2);
        links[l].burst = 1'b1;
        send_frame(make_frame(l, express, 160 + 32 * r, MAY, spare_vl[l][1 + r / 8]));
        links[l].burst = 1'b0;
        push_idle(l, 40);
        send_frame(make_frame(l, express, 80 + 4 * r, MUST, spare_vl[l][3 + r / 8]));
        push_idle(l, 40);
      end
    end
    wait_links_empty();
    wait_delivered(5000);
    contract_check = 1'b1;

    // every context must have lost a frame, or the step did not reach the overrun
    for (int c = 0; c < 16; c++) begin
      lost[c] = 0;
    end
    for (int i = first; i < frames.size(); i++) begin
      if (!frames[i].delivered) begin
        lost[frames[i].link * 2 + int'(frames[i].express)]++;
      end
    end
    $display("frames lost to staging overruns, by context: %p", lost);
    for (int c = 0; c < 16; c++) begin
      if (lost[c] == 0) begin
        fail($sformatf("no staging overrun on link %0d, %s", c / 2, c[0] ? "express" : "preemptable"));
      end
    end
  endtask

  // buffer exhaustion (review E2) and abandoned frames (review C2)

  task automatic test_exhaust();
    Frame held [8];
    int cuts [$];
    int lost;
    watchdog_cycles = 150000;
    reset_block();
    start_links(80, 1'b0);
    may_codes[CNT_NOBUF] = 1'b1;
    may_codes[CNT_CRC] = 1'b1;

    step_name = "suspended frames and express frames beyond the buffer";
    apb_write(REG_RECLAIM_LEVEL, 32'd0);
    apb_write(REG_ABANDON_TICKS, 32'd0);
    ready_mode = READY_LOW;
    cuts = '{1400};
    for (int l = 0; l < 8; l++) begin
      held[l] = make_frame(l, 1'b0, 1500);
      start_preemptable(held[l], cuts);
      send_fragment(held[l], cuts, 0);
      // a frame already refused a buffer is counted once, whatever else is wrong with it
      for (int i = 0; i < 3; i++) begin
        Frame f = make_frame(l, 1'b1, 1518, i == 1 ? NEVER : MAY);
        if (i == 1) begin
          f.data[1515] = ~f.data[1515];
          may_extra[l]++;
        end
        send_frame(f);
      end
    end
    wait_links_empty();
    repeat (200) @(posedge clk);
    ready_mode = READY_HIGH;
    repeat (3000) @(posedge clk);
    lost = 0;
    for (int l = 0; l < 8; l++) begin
      send_fragment(held[l], cuts, 1);
      send_frame(make_frame(l, 1'b1, random_length()));
      send_frame(make_frame(l, 1'b0, random_length()));
    end
    wait_links_empty();
    wait_delivered(10000);
    for (int l = 0; l < 8; l++) begin
      lost += missing[l];
    end
    for (int c = 0; c < 16; c++) begin
      if (c % 2 == 1) begin
        lost += expect_q[c].size();
      end
    end
    if (lost == 0) begin
      fail("no express frame was refused a buffer, so exhaustion was not reached");
    end

    step_name = "reclaim below RECLAIM_LEVEL lets express frames in";
    apb_write(REG_RECLAIM_LEVEL, 32'd40);
    for (int l = 0; l < 8; l++) begin
      held[l] = make_frame(l, 1'b0, 1500, NEVER);
      start_preemptable(held[l], cuts);
      send_fragment(held[l], cuts, 0);
      add_count(l, CNT_ABANDON);
    end
    wait_links_empty();
    repeat (100) @(posedge clk);
    ready_mode = READY_LOW;
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, 1'b1, 1518));
    end
    wait_links_empty();
    repeat (100) @(posedge clk);
    ready_mode = READY_HIGH;
    for (int l = 0; l < 8; l++) begin
      send_fragment(held[l], cuts, 1);
      send_frame(make_frame(l, 1'b0, random_length()));
    end
    wait_links_empty();
    wait_delivered(10000);
    apb_write(REG_RECLAIM_LEVEL, RECLAIM_LEVEL_DEFAULT);

    step_name = "abandon timeout, and a frame whose pauses stay under it";
    apb_write(REG_TICK_INCREMENT, 32'h10000000);
    apb_write(REG_ABANDON_TICKS, 32'd4);
    for (int l = 0; l < 8; l++) begin
      Frame f = make_frame(l, 1'b0, 400, NEVER);
      cuts = '{200};
      start_preemptable(f, cuts);
      send_fragment(f, cuts, 0);
      push_idle(l, 600);
      send_fragment(f, cuts, 1);
      add_count(l, CNT_ABANDON);
      f = make_frame(l, 1'b0, 600);
      cuts = '{200, 400};
      start_preemptable(f, cuts);
      send_fragment(f, cuts, 0);
      push_idle(l, 20);
      send_fragment(f, cuts, 1);
      push_idle(l, 20);
      send_fragment(f, cuts, 2);
      send_frame(make_frame(l, 1'b1, random_length()));
    end
    wait_links_empty();
    wait_delivered(10000);
    apb_write(REG_TICK_INCREMENT, TICK_DEFAULT);
    apb_write(REG_ABANDON_TICKS, 32'd64);

    step_name = "last line refused a buffer after the policer request, then a refused frame, on every context";
    ready_mode = READY_LOW;
    fill_buffer(2);
    for (int c = 0; c < 16; c++) begin
      int l = c / 2;
      bit express = c[0];
      send_frame(make_frame(l, express, $urandom_range(128, 113), NEVER));
      add_count(l, CNT_NOBUF);
      wait_links_empty();
      repeat (20) @(posedge clk);
      send_frame(make_frame(l, express, 64, NEVER, disabled_vl()));
      add_count(l, CNT_POLICE);
      wait_links_empty();
      repeat (20) @(posedge clk);
    end
    check_free(2);
    ready_mode = READY_HIGH;
    finish_run();
  endtask

  // a VL that no step enabled, so its entry still reads zero
  function automatic int disabled_vl();
    for (int vl = 511; vl >= 0; vl--) begin
      if (!pool.uses.exists(vl)) begin
        return vl;
      end
    end
    return 0;
  endfunction

  task automatic check_free(int expected);
    bit [31:0] status;
    apb_read(REG_STATUS, status);
    if (int'(status[15:8]) != expected) begin
      fail($sformatf("STATUS %h: %0d free segments, expected %0d", status, status[15:8], expected));
    end
  endtask

  // with the fabric stopped, one-segment frames until the free list holds the given count
  task automatic fill_buffer(int target);
    bit [31:0] status;
    for (int tries = 0; tries < 4; tries++) begin
      apb_read(REG_STATUS, status);
      if (int'(status[15:8]) <= target) begin
        break;
      end
      for (int i = 0; i < int'(status[15:8]) - target; i++) begin
        send_frame(make_frame(i % 8, i % 3 == 0, $urandom_range(112, 64)));
      end
      wait_links_empty();
      repeat (100) @(posedge clk);
    end
    check_free(target);
  endtask

  // backpressure: the queue fills, the overflow list carries frames, then the buffer runs out

  task automatic test_backpressure();
    bit [31:0] status;
    int lost;
    watchdog_cycles = 120000;
    reset_block();
    start_links(80, 1'b0);
    may_codes[CNT_NOBUF] = 1'b1;

    step_name = "96 short frames with the fabric stopped fit the buffer";
    for (int pass = 0; pass < 2; pass++) begin
      ready_mode = READY_LOW;
      for (int l = 0; l < 8; l++) begin
        for (int i = 0; i < 12; i++) begin
          send_frame(make_frame(l, $urandom_range(1, 0), 64));
        end
      end
      wait_links_empty();
      repeat (100) @(posedge clk);
      apb_read(REG_STATUS, status);
      if (status[15:8] < 8'd32 || status[15:8] > 8'd34 || status[23:16] == 8'd0
          || int'(status[23:16]) + int'(status[29:24]) + int'(status[15:8]) < 126
          || int'(status[23:16]) + int'(status[29:24]) + int'(status[15:8]) > 128) begin
        fail($sformatf("STATUS %h with 96 one-segment frames held by the fabric", status));
      end
      ready_mode = READY_HIGH;
      wait_delivered(5000);
    end

    step_name = "random backpressure within the buffer";
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int l = 0; l < 6; l++) begin
      while (links[l].q.size() < 8000) begin
        send_traffic(l, $urandom_range(600, 64), 30, 40);
      end
    end
    wait_links_empty();
    ready_mode = READY_HIGH;
    wait_delivered(10000);

    step_name = "every link with random backpressure, drops counted";
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    for (int l = 0; l < 8; l++) begin
      while (links[l].q.size() < 5000) begin
        send_frame(make_frame(l, $urandom_range(1, 0), $urandom_range(300, 64), MAY));
      end
    end
    wait_links_empty();
    ready_mode = READY_HIGH;
    repeat (1500) @(posedge clk);

    step_name = "long stop beyond the buffer";
    ready_mode = READY_LOW;
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 10; i++) begin
        send_frame(make_frame(l, $urandom_range(1, 0), 256, MAY));
      end
    end
    wait_links_empty();
    repeat (100) @(posedge clk);
    apb_read(REG_STATUS, status);
    if (status[15:8] > 8'd8) begin
      fail($sformatf("STATUS %h: the buffer should be full", status));
    end
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    repeat (2000) @(posedge clk);
    ready_mode = READY_HIGH;
    for (int l = 0; l < 8; l++) begin
      for (int i = 0; i < 4; i++) begin
        send_traffic(l, random_length(), 30, 40);
      end
    end
    wait_links_empty();
    wait_delivered(10000);
    lost = 0;
    for (int c = 0; c < 16; c++) begin
      for (int i = 0; i < expect_q[c].size(); i++) begin
        if (frames[expect_q[c][i]].fate == MAY) begin
          lost++;
        end
      end
    end
    for (int l = 0; l < 8; l++) begin
      lost += missing[l];
    end
    if (lost == 0) begin
      fail("no frame was refused a buffer in the long stop");
    end
    finish_run();
  endtask

  // review C1: eight 1,518-byte frames end together, then short frames at 1 Gb/s

  task automatic test_queue();
    int own_vl [8];
    int most_overflow = 0;
    bit polling = 1'b1;
    watchdog_cycles = 40000;
    reset_block();
    pool.choose(24);
    for (int l = 0; l < 8; l++) begin
      own_vl[l] = pool.vls[16 + l];
      pool.uses[own_vl[l]] = 15;
    end
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, 1'b0, 1518));
    end
    for (int i = 0; i < 14; i++) begin
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, 1'b0, 64, MUST, own_vl[l]));
      end
    end
    go_links();
    fork
      begin
        bit [31:0] status;
        while (polling) begin
          apb_read(REG_STATUS, status);
          if (int'(status[23:16]) > most_overflow) begin
            most_overflow = int'(status[23:16]);
          end
        end
      end
      begin
        wait_links_empty();
        wait_delivered(10000);
        polling = 1'b0;
      end
    join
    $display("overflow list held up to %0d frames", most_overflow);
    if (most_overflow == 0) begin
      fail("the descriptor queue never overflowed");
    end
    finish_run();
  endtask

  // policer: exact-BAG traffic (review O2), forwarding, refusals, stale writes (review C4)

  task automatic test_policer();
    int frames_per_bag [8] = '{12, 10, 6, 4, 3, 3, 3, 3};
    int bag_vl [8];
    int pair_vl;
    int short_vl;
    int off_vl;
    int alias_vl;
    int stale_vl;
    int gone_vl;
    int pair_delivered;
    bit [63:0] stale;
    bit [63:0] entry;
    Frame pair [4];
    Frame f;
    watchdog_cycles = 250000;
    reset_block();
    pool.choose(16);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
      bag_vl[l] = pool.vls[l];
    end
    pair_vl = pool.vls[8];
    short_vl = pool.vls[9];
    off_vl = pool.vls[10];
    alias_vl = pool.vls[11];
    stale_vl = pool.vls[12];
    gone_vl = pool.vls[13];
    may_codes[CNT_POLICE] = 1'b1;

    step_name = "a tick every cycle, so that a BAG of 128 ms is 32,768 cycles";
    apb_write(REG_TICK_INCREMENT, 32'hFFFFFFFF);
    for (int k = 0; k < 8; k++) begin
      table_write(bag_vl[k], table_entry(1'b1, k, 1518, 257));
    end
    table_write(pair_vl, table_entry(1'b1, 7, 1518, 768));
    table_write(short_vl, table_entry(1'b1, 0, 100, 4095));
    table_write(alias_vl, table_entry(1'b1, 0, 1518, 4095));
    table_write(stale_vl, table_entry(1'b1, 7, 1518, 256));
    table_write(gone_vl, table_entry(1'b1, 0, 1518, 4095));

    step_name = "link k sends 64-byte frames exactly one BAG of 2^k ms apart, then one a quarter BAG early";
    for (int k = 0; k < 8; k++) begin
      int bag_cycles = 256 << k;
      int next_eop = 100 + 37 * k;
      for (int i = 0; i < frames_per_bag[k] + (k < 7); i++) begin
        bit last = (i == frames_per_bag[k]);
        f = make_frame(k, i % 2 == 0, 64, last ? NEVER : MUST, bag_vl[k]);
        push_idle(k, next_eop - 32 - links[k].q.size());
        send_frame(f);
        if (last) begin
          add_count(k, CNT_POLICE);
        end
        next_eop += last ? 0 : ((i == frames_per_bag[k] - 1) ? bag_cycles / 4 : bag_cycles);
      end
    end
    @(negedge clk);
    links_go = 1'b1;

    step_name = "links 0 to 3 are free once their exact-BAG frames are out";
    while (links[0].q.size() + links[1].q.size() + links[2].q.size() + links[3].q.size() > 0) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    step_name = "four frames on one VL in lock step, with credit for three";
    for (int l = 0; l < 4; l++) begin
      pair[l] = make_frame(l, 1'b1, 64, MAY, pair_vl);
      pair[l].group = 1;
      send_frame(pair[l]);
    end

    step_name = "over-length, disabled and out-of-range VLs";
    send_frame(make_frame(0, 1'b0, 100, MUST, short_vl));
    send_frame(make_frame(0, 1'b0, 101, NEVER, short_vl));
    send_frame(make_frame(0, 1'b0, 1518, NEVER, short_vl));
    send_frame(make_frame(0, 1'b1, 64, MUST, short_vl));
    add_count(0, CNT_POLICE, 2);
    send_frame(make_frame(1, 1'b0, 64, NEVER, off_vl));
    add_count(1, CNT_POLICE);
    send_frame(make_frame(2, 1'b0, 64, NEVER, alias_vl + 512));
    send_frame(make_frame(2, 1'b0, 64, NEVER, 16'hFFFF));
    send_frame(make_frame(2, 1'b1, 64, NEVER, 16'h8000 | alias_vl));
    add_count(2, CNT_POLICE, 3);
    send_frame(make_frame(2, 1'b0, 64, MUST, alias_vl));
    send_frame(make_frame(1, 1'b1, 64, MUST, gone_vl));
    wait_links_empty();
    repeat (100) @(posedge clk);
    table_write(gone_vl, table_entry(1'b0, 0, 1518, 4095));
    send_frame(make_frame(1, 1'b1, 64, NEVER, gone_vl));
    add_count(1, CNT_POLICE);

    step_name = "a stale copy written back must not restore spent credit";
    table_read(stale_vl, stale);
    if (stale[39:28] != 12'd256 || stale[27:0] != table_entry(1'b1, 7, 1518, 256)) begin
      fail($sformatf("entry %0d reads %h after it was enabled", stale_vl, stale));
    end
    send_frame(make_frame(3, 1'b0, 64, MUST, stale_vl));
    wait_links_empty();
    repeat (100) @(posedge clk);
    table_write(stale_vl, stale);
    send_frame(make_frame(3, 1'b0, 64, NEVER, stale_vl));
    add_count(3, CNT_POLICE);
    wait_links_empty();
    repeat (100) @(posedge clk);
    table_read(stale_vl, entry);
    if (entry[39:28] >= 12'd64) begin
      fail($sformatf("entry %0d holds %0d/256 frames after a stale write", stale_vl, entry[39:28]));
    end
    table_write(stale_vl, table_entry(1'b0, 7, 1518, 256));
    table_write(stale_vl, table_entry(1'b1, 7, 1518, 256));
    send_frame(make_frame(3, 1'b1, 64, MUST, stale_vl));

    wait_links_empty();
    wait_delivered(10000);
    pair_delivered = 0;
    for (int l = 0; l < 4; l++) begin
      pair_delivered += pair[l].delivered;
    end
    if (pair_delivered != 3) begin
      fail($sformatf("%0d of 4 frames passed on a VL with credit for 3", pair_delivered));
    end
    finish_run();
  endtask

  // apb: registers, refusals, the table window and counter clear

  task automatic test_apb();
    bit [11:0] refused [$] = '{12'h01C, 12'h030, 12'h034, 12'h0FC, 12'h12C, 12'h13C, 12'h16C, 12'h2EC, 12'h2FC,
                               12'h300, 12'h400, 12'h800, 12'hFFC};
    bit [11:0] read_only [$] = '{REG_ID, REG_STATUS, REG_TIME, 12'h100, 12'h168, 12'h2E8};
    bit [31:0] first;
    bit [31:0] second;
    bit [63:0] entry;
    longint start_cycle;
    int shared_vl;
    int test_vl;
    int blank_vl;
    watchdog_cycles = 80000;
    reset_block();

    step_name = "reset values";
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(12'h003, ID_VALUE);
    apb_expect(REG_TICK_INCREMENT, TICK_DEFAULT);
    apb_expect(REG_ABANDON_TICKS, 32'd64);
    apb_expect(REG_RECLAIM_LEVEL, RECLAIM_LEVEL_DEFAULT);
    apb_expect(REG_TABLE_INDEX, 32'd0);
    apb_expect(REG_TABLE_DATA0, 32'd0);
    apb_expect(REG_TABLE_DATA1, 32'd0);
    apb_expect(REG_TABLE_COMMAND, 32'd0);

    step_name = "time base at the default rate, then a tick every two cycles";
    apb_read(REG_TIME, first);
    start_cycle = cycle;
    repeat (3000) @(posedge clk);
    apb_read(REG_TIME, second);
    if (second - first + 2 < 32'((cycle - start_cycle) * 64 / 19500) || second - first > 32'((cycle - start_cycle) * 64 / 19500) + 2) begin
      fail($sformatf("TIME advanced %0d ticks in %0d cycles", second - first, cycle - start_cycle));
    end
    apb_write(REG_TICK_INCREMENT, 32'h80000000);
    apb_expect(REG_TICK_INCREMENT, 32'h80000000);
    apb_read(REG_TIME, first);
    start_cycle = cycle;
    repeat (1000) @(posedge clk);
    apb_read(REG_TIME, second);
    if (second - first < 32'((cycle - start_cycle) / 2 - 40) || second - first > 32'((cycle - start_cycle) / 2 + 40)) begin
      fail($sformatf("TIME advanced %0d ticks in %0d cycles at a tick every two", second - first, cycle - start_cycle));
    end
    apb_write(REG_TICK_INCREMENT, TICK_DEFAULT);

    step_name = "field widths";
    apb_write(REG_ABANDON_TICKS, 32'hFFFFFFFF);
    apb_expect(REG_ABANDON_TICKS, 32'h000000FF);
    apb_write(REG_ABANDON_TICKS, 32'h0000005A);
    apb_expect(REG_ABANDON_TICKS, 32'h0000005A);
    apb_write(REG_RECLAIM_LEVEL, 32'hFFFFFFFF);
    apb_expect(REG_RECLAIM_LEVEL, 32'h0000007F);
    apb_write(REG_RECLAIM_LEVEL, 32'h00000015);
    apb_expect(REG_RECLAIM_LEVEL, 32'h00000015);
    apb_write(REG_TABLE_INDEX, 32'hFFFFFFFF);
    apb_expect(REG_TABLE_INDEX, 32'h000001FF);
    apb_write(REG_TABLE_DATA0, 32'hDEADBEEF);
    apb_write(REG_TABLE_DATA1, 32'h12345678);
    apb_expect(REG_TABLE_DATA0, 32'hDEADBEEF);
    apb_expect(REG_TABLE_DATA1, 32'h12345678);

    step_name = "refusals leave every register as it was";
    foreach (read_only[i]) begin
      apb_expect_error(1'b1, read_only[i]);
    end
    foreach (refused[i]) begin
      apb_expect_error(1'b0, refused[i]);
      apb_expect_error(1'b1, refused[i]);
    end
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_ABANDON_TICKS, 32'h0000005A);
    apb_expect(REG_RECLAIM_LEVEL, 32'h00000015);
    apb_expect(REG_TICK_INCREMENT, TICK_DEFAULT);
    apb_expect(REG_TABLE_DATA0, 32'hDEADBEEF);
    apb_write(REG_ABANDON_TICKS, 32'd64);
    apb_write(REG_RECLAIM_LEVEL, RECLAIM_LEVEL_DEFAULT);

    step_name = "table window";
    pool.choose(40);
    test_vl = pool.vls.pop_back();
    blank_vl = pool.vls.pop_back();
    shared_vl = pool.vls.pop_back();
    program_pool();
    links_go = 1'b1;
    table_read(blank_vl, entry);
    if (entry != 64'd0) begin
      fail($sformatf("entry %0d reads %h, never written", blank_vl, entry));
    end
    apb_read(REG_TIME, first);
    table_write(test_vl, table_entry(1'b1, 5, 1000, 3000));
    apb_read(REG_TIME, second);
    table_read(test_vl, entry);
    if (entry[27:0] != table_entry(1'b1, 5, 1000, 3000) || entry[39:28] != 12'd3000
        || entry[63:40] < first[23:0] || entry[63:40] > second[23:0]) begin
      fail($sformatf("entry %0d reads %h after it was enabled between ticks %0d and %0d", test_vl, entry, first,
                     second));
    end
    table_write(test_vl, table_entry(1'b0, 2, 900, 1000));
    table_read(test_vl, entry);
    if (entry[27:0] != table_entry(1'b0, 2, 900, 1000) || entry[39:28] != 12'd1000) begin
      fail($sformatf("entry %0d reads %h after a lower cap", test_vl, entry));
    end

    step_name = "window reads and a write while frames on the same VL are policed";
    table_write(shared_vl, table_entry(1'b1, 7, 1518, 4095));
    for (int i = 0; i < 12; i++) begin
      send_frame(make_frame(i % 8, i % 3 == 0, $urandom_range(200, 64), MUST, shared_vl));
    end
    for (int i = 0; i < 6; i++) begin
      table_read(shared_vl, entry);
      if ((4095 - int'(entry[39:28])) % 256 != 0 || entry[27:0] != table_entry(1'b1, 7, 1518, 4095)) begin
        fail($sformatf("entry %0d reads %h while its frames pass", shared_vl, entry));
      end
      if (i == 2) begin
        table_write(shared_vl, table_entry(1'b1, 7, 1518, 4095));
      end
    end
    wait_links_empty();
    wait_delivered(5000);
    table_read(shared_vl, entry);
    if (entry[39:28] != 12'd1023) begin
      fail($sformatf("entry %0d holds %0d/256 frames after 12 frames, expected 1023", shared_vl, entry[39:28]));
    end

    step_name = "window commands while every link sends";
    for (int l = 0; l < 8; l++) begin
      while (links[l].q.size() < 3000) begin
        send_frame(make_frame(l, $urandom_range(1, 0), $urandom_range(128, 64)));
      end
    end
    apb_write(REG_TABLE_INDEX, 32'(pool.vls[0]));
    while (links[0].q.size() > 100) begin
      apb_write(REG_TABLE_COMMAND, 32'd1);
    end
    for (int i = 0; i < 4; i++) begin
      int vl = pool.vls[$urandom_range(pool.vls.size() - 1, 0)];
      table_read(vl, entry);
      if (entry[27:0] != table_entry(1'b1, 0, 1518, 4095)) begin
        fail($sformatf("entry %0d reads %h while traffic passes", vl, entry));
      end
    end
    wait_links_empty();
    wait_delivered(5000);

    step_name = "counters, then counter clear";
    for (int l = 0; l < 8; l++) begin
      Frame f = make_frame(l, 1'b1, 80, NEVER);
      bit [7:0] payload [$] = '{8'h01, 8'h02, 8'h03, 8'h04};
      f.data[40] = ~f.data[40];
      send_frame(f);
      add_count(l, CNT_CRC);
      push_mpacket(l, SMD_V, 8'h00, payload);
      add_count(l, CNT_VERIFY);
      send_traffic(l, random_length(), 50, 50);
    end
    wait_links_empty();
    wait_delivered(5000);
    repeat (50) @(posedge clk);
    check_counters();
    apb_write(REG_COUNTER_CLEAR, 32'h00000001);
    forget_expectations();
    check_counters();
    for (int l = 0; l < 8; l++) begin
      send_traffic(l, random_length(), 50, 50);
    end
    finish_run();
  endtask

  // resets (review E3, E5 and C3)

  bit core_resetting = 1'b0;

  always @(posedge pclk) begin
    if (core_resetting && apb_pready && !apb_pslverr) begin
      fail("apb_pready without pslverr while the core is in reset or initialization");
    end
  end

  // a moment off any clock edge, so that the monitors see the last beat before the reset
  task automatic core_reset_start();
    #1;
    rst_n = 1'b0;
    core_resetting = 1'b1;
    fabric_quiet = 1'b1;
    flush_links();
    forget_expectations();
  endtask

  // ends the core reset with a read that starts while the reset is still asserted, or in the first
  // pclk cycle after its release or after a short presetn pulse (pulse_lead) during initialization;
  // each must wait for initialization and then complete
  task automatic core_reset_end(int low_cycles, bit [11:0] address, bit [31:0] value, bit during,
                                real pulse_lead = -1.0);
    bit [31:0] rdata;
    bit error;
    longint released;
    if (during) begin
      apb_start(1'b0, address, 32'd0);
    end
    repeat (low_cycles) @(posedge clk);
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    released = cycle;
    fork
      begin
        repeat (500) @(posedge clk);
        core_resetting = 1'b0;
      end
      begin
        if (during) begin
          apb_finish(rdata, error);
        end else begin
          if (pulse_lead >= 0.0) begin
            repeat (40) @(posedge clk);
            short_apb_reset(pulse_lead);
          end
          apb_access(1'b0, address, 32'd0, rdata, error);
        end
      end
    join
    if (error || rdata != value) begin
      fail($sformatf("read across a core reset returned %h (error %0d), expected %h", rdata, error, value));
    end
    if (cycle - released < 512) begin
      fail($sformatf("read across a core reset completed %0d cycles after the release", cycle - released));
    end
    fabric_quiet = 1'b0;
  endtask

  task automatic traffic_for(int traffic_cycles, fate_t fate, int longest = 1518);
    for (int l = 0; l < 8; l++) begin
      int target = links[l].q.size() + traffic_cycles;
      while (links[l].q.size() < target) begin
        int length = random_length();
        send_frame(make_frame(l, $urandom_range(1, 0), length > longest ? longest : length, fate));
      end
    end
  endtask

  // Test mode with scan_en low: the reset synchronizers are bypassed, so each reset reaches its
  // flops directly. The mode changes only while both resets are low, where both inputs of every
  // bypass mux are low.
  task automatic test_mode_resets();
    int vl = 300;
    bit [31:0] rdata;
    bit error;

    step_name = "test mode: both resets, then a read waiting across the core reset's release";
    presetn = 1'b0;
    core_reset_start();
    test_mode = 1'b1;
    repeat (3) @(posedge pclk);
    #3;
    presetn = 1'b1;
    core_reset_end(10, REG_STATUS, 32'h00008001, 1'b1);

    step_name = "test mode: a frame on each link";
    table_write(vl, table_entry(1'b1, 0, 1518, 4095));
    links_go = 1'b1;
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, 1'(l % 2), 64 + 24 * l, MUST, vl));
    end
    wait_links_empty();
    wait_delivered(2000);

    step_name = "test mode: core reset alone during a read, then a read in its first cycle";
    apb_write(REG_ABANDON_TICKS, 32'd21);
    apb_start(1'b0, REG_ID, 32'd0);
    @(posedge pclk);
    #3;
    core_reset_start();
    apb_finish(rdata, error);
    if (!error || rdata != 32'd0) begin
      fail($sformatf("read cut by a core reset in test mode ended with %h, error %0d", rdata, error));
    end
    core_reset_end(20, REG_ABANDON_TICKS, 32'd64, 1'b0);

    // A presetn pulse shorter than a core cycle lets the APB half sample the core half's views before
    // the core half has seen the pulse, so for one pclk cycle the core half looks up while its
    // acknowledge toggle still counts the accesses before the pulse. A read in the first cycle after
    // such a pulse during initialization must still wait for the core, after an odd or even count.
    step_name = "test mode: apb resets shorter than a core cycle during initialization, each followed by a read";
    for (int trial = 0; trial < 4; trial++) begin
      presetn = 1'b0;
      repeat (2) @(posedge pclk);
      #3;
      presetn = 1'b1;
      apb_expect(REG_ID, ID_VALUE);
      if (trial % 2 == 1) begin
        apb_write(REG_ABANDON_TICKS, 32'd33);
      end
      core_reset_start();
      core_reset_end(5, REG_ABANDON_TICKS, 32'd64, 1'b0, 2.0 + 2.5 * trial);
    end

    step_name = "back to functional mode under both resets";
    presetn = 1'b0;
    core_reset_start();
    test_mode = 1'b0;
    repeat (3) @(posedge pclk);
    #3;
    presetn = 1'b1;
    core_reset_end(10, REG_STATUS, 32'h00008001, 1'b0);
  endtask

  // presetn low for 1 ns from just after a core clock edge, with the next pclk edge from lead to
  // lead + 2.5 ns after the fall
  task automatic short_apb_reset(real lead);
    realtime fall;
    forever begin
      @(posedge clk);
      fall = $realtime + 0.5;
      if (pclk_rise + pclk_period - fall >= lead && pclk_rise + pclk_period - fall < lead + 2.5) begin
        break;
      end
    end
    #0.5;
    presetn = 1'b0;
    #1;
    presetn = 1'b1;
  endtask

  task automatic test_reset();
    bit [31:0] rdata;
    bit error;
    bit [63:0] entry;
    int old_vl;
    watchdog_cycles = 120000;
    reset_block();
    test_mode_resets();
    start_links(40, 1'b0);

    step_name = "core reset alone, in mid-traffic and mid-read, while the links go on sending";
    apb_write(REG_TICK_INCREMENT, 32'h20000000);
    apb_write(REG_ABANDON_TICKS, 32'd9);
    apb_write(REG_RECLAIM_LEVEL, 32'd30);
    traffic_for(3000, MAY);
    repeat (1500) @(posedge clk);
    apb_start(1'b0, counter_address(3, CNT_ACCEPT), 32'd0);
    @(posedge pclk);
    #3;
    core_reset_start();
    apb_finish(rdata, error);
    if (!error || rdata != 32'd0) begin
      fail($sformatf("read cut by a core reset ended with %h, error %0d", rdata, error));
    end
    traffic_for(250, NEVER, 256);
    core_reset_end(30, REG_ID, ID_VALUE, 1'b1);
    wait_links_empty();
    repeat (100) @(posedge clk);
    check_counters();
    apb_expect(REG_STATUS, 32'h00008001);
    apb_expect(REG_TICK_INCREMENT, TICK_DEFAULT);
    apb_expect(REG_ABANDON_TICKS, 32'd64);
    apb_expect(REG_RECLAIM_LEVEL, RECLAIM_LEVEL_DEFAULT);
    old_vl = pool.vls[0];
    table_read(old_vl, entry);
    if (entry != 64'd0) begin
      fail($sformatf("entry %0d reads %h after a core reset", old_vl, entry));
    end
    send_frame(make_frame(0, 1'b0, 64, NEVER, old_vl));
    add_count(0, CNT_POLICE);
    wait_links_empty();
    repeat (100) @(posedge clk);
    program_pool();
    traffic_for(1000, MUST);
    wait_links_empty();
    wait_delivered(5000);

    step_name = "apb reset alone in mid-traffic and mid-write, then an access in its first cycle";
    traffic_for(2500, MUST);
    repeat (300) @(posedge clk);
    apb_start(1'b1, REG_ABANDON_TICKS, 32'd33);
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    apb_call(APB_ABORT);
    repeat (4) @(posedge pclk);
    #3;
    presetn = 1'b1;
    apb_access(1'b0, REG_ABANDON_TICKS, 32'd0, rdata, error);
    if (error || (rdata != 32'd33 && rdata != 32'd64)) begin
      fail($sformatf("first access after an apb reset read %h (error %0d)", rdata, error));
    end
    apb_write(REG_ABANDON_TICKS, 32'd44);
    repeat (20) @(posedge pclk);
    apb_expect(REG_ABANDON_TICKS, 32'd44);
    apb_expect(REG_ID, ID_VALUE);

    step_name = "apb reset with no access must not replay the last one (a counter clear)";
    wait_links_empty();
    wait_delivered(5000);
    apb_write(REG_COUNTER_CLEAR, 32'd1);
    forget_expectations();
    for (int l = 0; l < 8; l++) begin
      Frame f = make_frame(l, 1'b1, 70, NEVER);
      f.data[30] = ~f.data[30];
      send_frame(f);
      add_count(l, CNT_CRC);
    end
    wait_links_empty();
    repeat (100) @(posedge clk);
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #3;
    presetn = 1'b1;
    repeat (30) @(posedge pclk);
    check_counters();

    step_name = "core reset during a write, then an access in its first cycle";
    traffic_for(1500, MAY);
    repeat (700) @(posedge clk);
    apb_start(1'b1, REG_RECLAIM_LEVEL, 32'd5);
    @(posedge pclk);
    #3;
    core_reset_start();
    apb_finish(rdata, error);
    if (!error) begin
      fail("write cut by a core reset ended without pslverr");
    end
    core_reset_end(20, REG_STATUS, 32'h00008001, 1'b0);
    apb_expect(REG_RECLAIM_LEVEL, RECLAIM_LEVEL_DEFAULT);

    step_name = "both resets together, and a core reset that must not replay the last write";
    program_pool();
    apb_write(REG_ABANDON_TICKS, 32'd5);
    traffic_for(1500, MAY);
    repeat (600) @(posedge clk);
    presetn = 1'b0;
    core_reset_start();
    repeat (5) @(posedge pclk);
    presetn = 1'b1;
    core_reset_end(10, REG_ABANDON_TICKS, 32'd64, 1'b0);
    check_counters();

    step_name = "traffic on the reprogrammed table";
    program_pool();
    traffic_for(2000, MUST);
    finish_run();
  endtask

  // one extra idle cycle after each listed word of the link's next mPacket of this many words
  function automatic void word_gaps(int link, int words, int positions [$]);
    for (int w = 0; w < words - 1; w++) begin
      links[link].extra_gap.push_back((w inside {positions}) ? 1 : 0);
    end
  endfunction

  // Grant order of the write path. A lone frame on each link in turn, each served with nothing
  // behind its last line, puts the links back in the order that reset gives (link 0 oldest). Then
  // every link sends one or two frames with single idle cycles between some words, a schedule from
  // the staging model in which link 5's preemptable frame waits on bank 1 while link 6's is granted:
  // link 5 keeps its place while it asks and is not served, and link 6, older from the lone frames,
  // goes first. Returns the ids of the two frames, link 6's first.
  function automatic void grant_order_schedule(output int first, output int second);
    int unused;
    align_links();
    for (int l = 0; l < 8; l++) begin
      for (int other = 0; other < 8; other++) begin
        if (other == l) begin
          send_frame(make_frame(l, 1'b0, 64));
        end else begin
          push_idle(other, 60);
        end
      end
      align_links();
    end
    push_idle(0, 9);
    send_frame(make_frame(0, 1'b1, 113));
    word_gaps(0, 31, '{18});
    send_frame(make_frame(0, 1'b0, 120));
    push_idle(1, 12);
    word_gaps(1, 20, '{5});
    send_frame(make_frame(1, 1'b0, 74));
    word_gaps(1, 31, '{8, 20, 21});
    send_frame(make_frame(1, 1'b0, 117));
    push_idle(2, 24);
    word_gaps(2, 24, '{16});
    send_frame(make_frame(2, 1'b0, 92));
    push_idle(3, 2);
    send_frame(make_frame(3, 1'b1, 120));
    word_gaps(3, 22, '{13});
    send_frame(make_frame(3, 1'b0, 84));
    push_idle(4, 24);
    word_gaps(4, 31, '{4, 10, 24, 26});
    send_frame(make_frame(4, 1'b0, 117));
    push_idle(5, 16);
    word_gaps(5, 19, '{8});
    second = frames.size();
    send_frame(make_frame(5, 1'b0, 71));
    push_idle(6, 16);
    first = frames.size();
    send_frame(make_frame(6, 1'b0, 69));
    push_idle(7, 7);
    word_gaps(7, 18, '{8});
    send_frame(make_frame(7, 1'b1, 68));
    word_gaps(7, 31, '{3, 11, 18, 28});
    send_frame(make_frame(7, 1'b0, 117));
  endfunction

  // review C5: lock-step ends, next sop at the earliest, express between fragments, count wrap

  task automatic test_preempt();
    int cuts [$];
    int order_first;
    int order_second;
    watchdog_cycles = 80000;
    reset_block();
    pool.choose(300);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end

    // parked words first, straight after reset, so that the arbiters' order and with it the
    // words that park are the same in every simulator
    parked_words();

    // same class back to back in lock step
    for (int r = 0; r < 10; r++) begin
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, 1'b0, 64));
      end
    end
    for (int r = 0; r < 10; r++) begin
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, 1'b1, 64 + r));
      end
    end
    for (int r = 0; r < 40; r++) begin
      int length = $urandom_range(200, 64);
      bit express = $urandom_range(1, 0);
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, express, length));
      end
    end

    // ends in one cycle, lengths a line apart and both classes, so that contexts close together
    for (int r = 0; r < 32; r++) begin
      int base = $urandom_range(200, 64);
      int sizes [8];
      for (int l = 0; l < 8; l++) begin
        sizes[l] = base + 16 * $urandom_range(1, 0);
      end
      align_ends(sizes);
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, $urandom_range(1, 0), sizes[l]));
      end
    end
    align_links();

    // preempted frames in lock step
    for (int r = 0; r < 12; r++) begin
      int length = $urandom_range(800, 200);
      random_cuts(length, r % 3 + 2, cuts);
      for (int l = 0; l < 8; l++) begin
        send_fragments(make_frame(l, 1'b0, length), cuts, 1, 64 + r);
      end
    end

    // fragment counts past 3, and independent preemption
    for (int l = 0; l < 8; l++) begin
      random_cuts(1200, 6, cuts);
      send_fragments(make_frame(l, 1'b0, 1200), cuts, 1);
      for (int i = 0; i < 6; i++) begin
        int length = $urandom_range(900, 128);
        random_cuts(length, $urandom_range(4, 2), cuts);
        send_fragments(make_frame(l, 1'b0, length), cuts, $urandom_range(2, 1));
      end
    end

    // each link in turn a cycle further ahead of the others every round, so that its line waits
    // behind a full round of the others and the next line of its frame parks in the stage
    align_links();
    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 6; r++) begin
        for (int l = 0; l < 8; l++) begin
          if (l != k) begin
            push_idle(l, 1);
          end
          send_frame(make_frame(l, r % 2 == 1, 68));
        end
      end
      align_links();
    end
    staging_schedule();
    align_links();
    grant_order_schedule(order_first, order_second);
    go_links();
    wait_links_empty();
    wait_delivered(60000);
    check_delivered_before(order_first, order_second, "grant order");
    finish_run();
  endtask

  // frame first must have reached the fabric port before frame second
  function automatic void check_delivered_before(int first, int second, string what);
    int first_place = -1;
    int second_place = -1;
    foreach (delivery_order[i]) begin
      if (delivery_order[i] == first) first_place = i;
      if (delivery_order[i] == second) second_place = i;
    end
    if (first_place < 0 || second_place < 0 || first_place > second_place) begin
      fail($sformatf("%s: frame %0d (link %0d) reached the fabric port at place %0d, frame %0d (link %0d) at place %0d",
                     what, first, frames[first].link, first_place, second, frames[second].link, second_place));
    end
  endfunction

  // The seven other links end express frames together while the target's frame ends lag cycles
  // later with a word that starts a new line. Where that word finds the line register still
  // waiting for its bank it parks, and the frame ends while it is parked.
  function automatic void park_schedule(int target, bit express, int length, int lag, int other);
    int sizes [8];
    for (int l = 0; l < 8; l++) begin
      sizes[l] = (l == target) ? length : other;
    end
    align_ends(sizes);
    push_idle(target, lag);
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, (l == target) ? express : 1'b1, sizes[l]));
    end
    align_links();
  endfunction

  // preemptable words parked on link 5 and words of both classes on link 3, then both classes on
  // every link, each at four lags because the round-robin order decides which of them park
  function automatic void parked_words();
    for (int lag = 0; lag < 4; lag++) begin
      park_schedule(5, 1'b0, 84, lag, 80);
      park_schedule(5, 1'b0, 68, lag, 65);
      park_schedule(5, 1'b0, 65, lag, 65);
      park_schedule(3, 1'b0, 84, lag, 80);
      park_schedule(3, 1'b1, 84, lag, 80);
      park_schedule(3, 1'b0, 68, lag, 65);
    end
    for (int lag = 0; lag < 4; lag++) begin
      for (int target = 0; target < 8; target++) begin
        for (int express = 0; express < 2; express++) begin
          park_schedule(target, 1'(express), 84, lag, 80);
          park_schedule(target, 1'(express), 68, lag, 65);
          park_schedule(target, 1'(express), 65, lag, 65);
        end
      end
    end
  endfunction

  // the worst schedule that the staging search found: link 7 resumes a preempted frame right after
  // an express frame while the seven other links end 65-byte express frames together, so that a
  // line of link 7 waits longest for bank 1
  function automatic void staging_schedule();
    int cuts [$] = '{48};
    for (int l = 0; l < 7; l++) begin
      push_idle(l, 89);
      send_frame(make_frame(l, 1'b1, 65));
    end
    push_idle(7, 40);
    send_fragments(make_frame(7, 1'b0, 84), cuts, 1, 68);
  endfunction

  // staging: that schedule alone from reset, with the arbiters as reset leaves them
  task automatic test_staging();
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(16);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end
    staging_schedule();
    go_links();
    wait_links_empty();
    wait_delivered(2000);
    finish_run();
  endtask

  // the staging search's latest last line: link 7 ends a 68-byte express frame while the seven other
  // links end 64-byte express frames, and its next express mPacket has rx_err on the SMD word right
  // after the gap, so the drop comes 10 cycles after the end event, as the last line is granted
  function automatic void staging_drop_schedule();
    int cuts [$] = '{48};
    Frame f;
    for (int l = 0; l < 7; l++) begin
      push_idle(l, 84);
      send_frame(make_frame(l, 1'b1, 64));
    end
    push_idle(7, 40);
    f = make_frame(7, 1'b0, 84);
    start_preemptable(f, cuts);
    send_fragment(f, cuts, 0);
    send_frame(make_frame(7, 1'b1, 68));
    send_frame(make_frame(7, 1'b1, 64, NEVER), 0);
    add_count(7, CNT_RXERR);
    send_fragment(f, cuts, 1);
  endfunction

  // staging drop: that schedule alone from reset
  task automatic test_staging_drop();
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(16);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end
    staging_drop_schedule();
    go_links();
    wait_links_empty();
    wait_delivered(2000);
    finish_run();
  endtask

  // The staging drop schedule with the seven other links a cycle later and link 7's preempted
  // frame abandoned instead of resumed. With a tick every cycle, the abandon limit is the number of
  // cycles from the fragment's eop word to the express eop word, less the express SMD word, in
  // which the timer does not count, and less one because the drop follows the count by a cycle.
  // The drop then meets the express eop word, and lag moves it that many cycles later.
  function automatic int late_end_schedule(int lag);
    int cuts [$] = '{48};
    int fragment_eop;
    int express_eop;
    Frame f;
    for (int l = 0; l < 7; l++) begin
      push_idle(l, 85);
      send_frame(make_frame(l, 1'b1, 64));
    end
    push_idle(7, 40);
    f = make_frame(7, 1'b0, 84, NEVER);
    start_preemptable(f, cuts);
    send_fragment(f, cuts, 0);
    fragment_eop = links[7].q.size() - 9;
    add_count(7, CNT_ABANDON);
    send_frame(make_frame(7, 1'b1, 68));
    express_eop = links[7].q.size() - 9;
    send_frame(make_frame(7, 1'b1, 64, NEVER), 0);
    add_count(7, CNT_RXERR);
    return express_eop - fragment_eop - 2 + lag;
  endfunction

  // A schedule of whole frames from the file that +schedule names, one line per step:
  //   idle LINK CYCLES                  idle cycles on the link
  //   gap LINK CYCLES                   extra idle cycles after the next word but the last, in order
  //   frame LINK EXPRESS LENGTH ERRWORD a whole frame; rx_err on word ERRWORD (-1 for none) drops it
  //   cut LINK OFFSET                   the next preempted frame of the link ends a fragment there
  //   preempt LINK LENGTH               a preemptable frame cut where the cut lines say
  //   fragment LINK INDEX               that frame's fragment
  //   before FIRST SECOND               frame FIRST (ids count the frames of the file from 0) must
  //                                     reach the fabric port before frame SECOND
  // A line that does not parse, or a missing file, fails the run.
  function automatic void replay_schedule();
    string name;
    string line;
    int fd;
    int steps = 0;
    Frame preempted [8];
    int cuts [8][$];
    int first_id = frames.size();
    if (!$value$plusargs("schedule=%s", name)) begin
      fail("staging replay: no +schedule file");
      return;
    end
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("staging replay: cannot open %s", name));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      int l;
      int a;
      int b;
      int c;
      if (line.len() <= 1 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "idle %d %d", l, a) == 2 && l >= 0 && l < 8 && a >= 0) begin
        push_idle(l, a);
      end else if ($sscanf(line, "gap %d %d", l, a) == 2 && l >= 0 && l < 8 && a >= 0) begin
        links[l].extra_gap.push_back(a);
      end else if ($sscanf(line, "frame %d %d %d %d", l, a, b, c) == 4 && l >= 0 && l < 8 && a inside {0, 1}
                   && b >= 64 && b <= 1518) begin
        if (c < 0) begin
          send_frame(make_frame(l, 1'(a), b));
        end else begin
          send_frame(make_frame(l, 1'(a), b, NEVER), c);
          add_count(l, CNT_RXERR);
        end
      end else if ($sscanf(line, "before %d %d", a, b) == 2 && a >= 0 && b >= 0 && a != b) begin
        replay_before.push_back(first_id + a);
        replay_after.push_back(first_id + b);
      end else if ($sscanf(line, "cut %d %d", l, a) == 2 && l >= 0 && l < 8 && a > 0) begin
        cuts[l].push_back(a);
      end else if ($sscanf(line, "preempt %d %d", l, a) == 2 && l >= 0 && l < 8 && a >= 64 && a <= 1518
                   && cuts[l].size() > 0) begin
        preempted[l] = make_frame(l, 1'b0, a);
        start_preemptable(preempted[l], cuts[l]);
      end else if ($sscanf(line, "fragment %d %d", l, a) == 2 && l >= 0 && l < 8 && preempted[l] != null
                   && a >= 0 && a <= cuts[l].size()) begin
        send_fragment(preempted[l], cuts[l], a);
        if (a == cuts[l].size()) begin
          preempted[l] = null;
          cuts[l].delete();
        end
      end else begin
        fail($sformatf("staging replay: unparsed line in %s: %s", name, line));
        return;
      end
      steps++;
    end
    $fclose(fd);
    for (int l = 0; l < 8; l++) begin
      if (links[l].extra_gap.size() > 0) begin
        fail($sformatf("staging replay: link %0d has %0d extra gaps left", l, links[l].extra_gap.size()));
      end
    end
    $display("staging replay: %0d steps from %s", steps, name);
  endfunction

  // delivery order that the replay file asks for, pair by pair
  int replay_before[$];
  int replay_after[$];

  function automatic void check_replay_order();
    for (int p = 0; p < replay_before.size(); p++) begin
      int first = -1;
      int second = -1;
      foreach (delivery_order[i]) begin
        if (delivery_order[i] == replay_before[p]) first = i;
        if (delivery_order[i] == replay_after[p]) second = i;
      end
      if (first < 0 || second < 0 || first > second) begin
        fail($sformatf("staging replay: frame %0d reached the fabric port at place %0d, frame %0d at place %0d",
                       replay_before[p], first, replay_after[p], second));
      end
    end
  endfunction

  // staging replay: that schedule alone from reset, words every other cycle and the shortest gap
  // unless the file adds idle cycles
  task automatic test_staging_replay();
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(16);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end
    replay_schedule();
    go_links();
    wait_links_empty();
    wait_delivered(2000);
    $write("staging replay: delivery order");
    foreach (delivery_order[i]) begin
      $write(" %0d", delivery_order[i]);
    end
    $write("\n");
    check_replay_order();
    finish_run();
  endtask

  task automatic print_counters(int link);
    for (int c = 0; c < CODES; c++) begin
      bit [31:0] value;
      apb_read(counter_address(link, c), value);
      if (value != 0) begin
        $display("counter: link %0d code %0d is %0d", link, c, value);
      end
    end
  endtask

  // late end: that schedule alone from reset, with the time base ticking every cycle
  task automatic test_late_end(int lag);
    int limit;
    int waited = 0;
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(16);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end
    limit = late_end_schedule(lag);
    apb_write(REG_TICK_INCREMENT, 32'hFFFFFFFF);
    apb_write(REG_ABANDON_TICKS, 32'(limit));
    $display("late end: ABANDON_TICKS %0d, abandon drop %0d cycles after the express eop word", limit, lag);
    go_links();
    wait_links_empty();
    while (must_pending > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (must_pending > 0) begin
      bit [31:0] status;
      print_counters(7);
      repeat (300) @(posedge clk);
      apb_read(REG_STATUS, status);
      $display("late end: STATUS %h, %0d free segments", status, status[15:8]);
    end
    wait_delivered(100);
    finish_run();
  endtask

  // with the fabric stopped, 64-byte frames on every link until the descriptor queue is full and
  // the overflow list holds frames, so that every commit after them is an append
  task automatic fill_queue(int rounds);
    bit [31:0] status;
    ready_mode = READY_LOW;
    for (int r = 0; r < rounds; r++) begin
      for (int l = 0; l < 8; l++) begin
        send_frame(make_frame(l, r % 2 == 1, 64));
      end
    end
    go_links();
    wait_links_empty();
    links_go = 1'b0;
    repeat (50) @(posedge clk);
    apb_read(REG_STATUS, status);
    if (status[23:16] == 8'd0) begin
      fail($sformatf("STATUS %h: no frame on the overflow list", status));
    end
  endtask

  // The tracker retires one drop splice or commit a cycle in context order, and a splice or an
  // append waits out every release and every cycle in which the held overflow descriptor line finds
  // bank 1 busy. Every link sends the first 48 bytes of a preemptable frame and then an express
  // frame, and with a tick every cycle the abandon timer drops all eight preemptable frames as the
  // express frames end, so that eight splices, two express drops and five appended commits come
  // ahead of link 7's express context, which a frame sent alone just before puts last in the order.
  // The fabric drains 64-byte frames meanwhile, a release every 4 cycles. Link 7's first express
  // frame ends good or with a bad FCS, and its next express frame follows at the earliest. Offsets
  // and lengths of the other links are those of the worst schedule that a search found.
  task automatic retire_queue_step(bit target_good, int second_err_word = -1, int second_length = 100,
                                   int others_err_word = -1);
    int offsets [7] = '{1, 0, 1, 3, 0, 2, 3};
    int lengths [7] = '{80, 100, 100, 80, 100, 88, 68};
    bit bad [7] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    int cuts [$] = '{48};
    Frame first;
    step_name = "descriptor queue and overflow list filled with the fabric stopped";
    links_go = 1'b0;
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end
    fill_queue(6);

    step_name = "link 7 express alone, last in the tracker's order";
    apb_write(REG_TICK_INCREMENT, 32'hFFFFFFFF);
    apb_write(REG_ABANDON_TICKS, 32'd51);
    send_frame(make_frame(7, 1'b1, 64));
    go_links();
    wait_links_empty();
    links_go = 1'b0;
    repeat (60) @(posedge clk);

    step_name = "retire queue ahead of link 7's express context";
    align_links();
    for (int l = 0; l < 8; l++) begin
      Frame held = make_frame(l, 1'b0, 100, NEVER);
      push_idle(l, (l < 7) ? 10 + offsets[l] : 10);
      start_preemptable(held, cuts);
      send_fragment(held, cuts, 0);
      add_count(l, CNT_ABANDON);
      if (l < 7) begin
        Frame f = make_frame(l, 1'b1, lengths[l], bad[l] ? NEVER : MUST);
        if (bad[l]) begin
          f.data[lengths[l] - 3] = ~f.data[lengths[l] - 3];
          add_count(l, CNT_CRC);
        end
        send_frame(f);
        if (others_err_word >= 0) begin
          send_frame(make_frame(l, 1'b1, 4 * others_err_word, NEVER), others_err_word);
          add_count(l, CNT_RXERR);
        end
      end
    end
    first = make_frame(7, 1'b1, 80, target_good ? MUST : NEVER);
    if (!target_good) begin
      first.data[77] = ~first.data[77];
      add_count(7, CNT_CRC);
    end
    send_frame(first);
    if (second_err_word >= 0) begin
      send_frame(make_frame(7, 1'b1, second_length, NEVER), second_err_word);
      add_count(7, CNT_RXERR);
    end
    send_frame(make_frame(7, 1'b1, 64));
    program_used_vls();
    @(negedge clk);
    ready_mode = READY_HIGH;
    links_go = 1'b1;
    wait_links_empty();
    wait_delivered(2000);
  endtask

  // The same load of the retire queue, with a preemptable context of the target link last in the
  // order. The target's held fragment is abandoned with the others', and its next preemptable
  // frame starts lag cycles after its express frame, takes a segment and is dropped by rx_err on
  // word 8 while the abandoned chain still waits for its splice. The 64-byte frame after it must
  // arrive. Idle cycles before the fragments and the other links' express lengths set the timing.
  task automatic preemptable_owed_step(int target, int lag, int target_idle, int other_idle, int lengths [7]);
    int offsets [7] = '{1, 0, 1, 3, 0, 2, 1};
    bit bad [7] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
    int cuts [$] = '{48};
    int slot = 0;
    step_name = "descriptor queue and overflow list filled with the fabric stopped";
    links_go = 1'b0;
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
    end
    fill_queue(6);

    step_name = $sformatf("link %0d preemptable alone, last in the tracker's order", target);
    apb_write(REG_TICK_INCREMENT, 32'hFFFFFFFF);
    apb_write(REG_ABANDON_TICKS, 32'd51);
    send_frame(make_frame(target, 1'b0, 64));
    go_links();
    wait_links_empty();
    links_go = 1'b0;
    repeat (60) @(posedge clk);

    step_name = $sformatf("retire queue ahead of link %0d's preemptable context", target);
    align_links();
    for (int l = 0; l < 8; l++) begin
      Frame held = make_frame(l, 1'b0, 100, NEVER);
      push_idle(l, (l == target) ? target_idle : other_idle + offsets[slot]);
      start_preemptable(held, cuts);
      send_fragment(held, cuts, 0);
      add_count(l, CNT_ABANDON);
      if (l == target) begin
        send_frame(make_frame(l, 1'b1, 68));
        push_idle(l, lag);
        send_frame(make_frame(l, 1'b0, 100, NEVER), 8);
        add_count(l, CNT_RXERR);
        send_frame(make_frame(l, 1'b0, 64));
      end else begin
        Frame f = make_frame(l, 1'b1, lengths[slot], bad[slot] ? NEVER : MUST);
        if (bad[slot]) begin
          f.data[lengths[slot] - 3] = ~f.data[lengths[slot] - 3];
          add_count(l, CNT_CRC);
        end
        send_frame(f);
        slot++;
      end
    end
    program_used_vls();
    @(negedge clk);
    ready_mode = READY_HIGH;
    links_go = 1'b1;
    wait_links_empty();
    wait_delivered(2000);
  endtask

  task automatic retire_queue_schedule(bit target_good, int second_err_word = -1, int second_length = 100,
                                       int others_err_word = -1);
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(60);
    retire_queue_step(target_good, second_err_word, second_length, others_err_word);
    finish_run();
  endtask

  // splice wait: link 7's first express frame is dropped, and its context stays dead until the
  // splice is retired, while the first line of the next frame waits
  task automatic test_splice_wait();
    retire_queue_schedule(1'b0);
  endtask

  // splice owed: link 7's next express frame takes a segment and is dropped by rx_err on its
  // word 8 while the splice of the frame before still waits, so its chain must wait in the open
  // record, and the 64-byte frame after it is delivered
  task automatic test_splice_owed();
    retire_queue_schedule(1'b0, 8);
  endtask

  // close overrun: link 7's first express frame ends good and holds its closing record until its
  // commit is retired, and the next frame ends 41 cycles after it
  task automatic test_close_overrun();
    retire_queue_schedule(1'b1);
  endtask

  // splice commit (review T2): link 7's first express frame ends good, and its next one, 28 bytes,
  // takes a segment and is dropped by rx_err on its last word while the commit still waits, so the
  // splice and the commit of one context wait together and the splice is retired first. The other
  // links follow their express frames with 32-byte frames dropped on word 8, whose splices fill the
  // next turn of the order. The 64-byte frame after the drop comes at the earliest and must arrive.
  task automatic test_splice_commit();
    retire_queue_schedule(1'b1, 7, 28, 8);
  endtask

  // With the free list empty, every line that needs a new segment takes a cycle of bank 0 and is
  // refused. The buffer is filled to one segment that can still be given out, which link 7's
  // 112-byte frame takes, and the seven other links start 64-byte frames in lock step 8 cycles
  // later and again at the earliest, so that their first lines are refused while link 7's lines on
  // bank 0 wait. Link 7's frame must arrive, and each refused frame is counted once as no buffer.
  task automatic test_nobuf_stall();
    watchdog_cycles = 60000;
    reset_block();
    start_links(40, 1'b1);
    ready_mode = READY_LOW;
    fill_buffer(2);
    links_go = 1'b0;

    step_name = "refused lines on bank 0 around link 7's lines";
    align_links();
    push_idle(7, 2);
    send_frame(make_frame(7, 1'b1, 112));
    for (int l = 0; l < 7; l++) begin
      push_idle(l, 10);
      for (int r = 0; r < 3; r++) begin
        send_frame(make_frame(l, r % 2 == 0, 64, NEVER));
        add_count(l, CNT_NOBUF);
      end
    end
    go_links();
    wait_links_empty();
    repeat (100) @(posedge clk);
    check_free(1);
    ready_mode = READY_HIGH;
    wait_delivered(10000);
    finish_run();
  endtask

  // no-buffer drops of all links
  task automatic read_nobuf(output int total);
    total = 0;
    for (int l = 0; l < 8; l++) begin
      bit [31:0] value;
      apb_read(counter_address(l, CNT_NOBUF), value);
      total += int'(value);
    end
  endtask

  // no-buffer start: with eight segments left, eight 129-byte express frames end together, so
  // that their slot-0 lines take the last segments and their slot-8 lines ask bank 0 for new
  // ones right after the end events. The last refusal comes as the next frame of its link starts
  // at the earliest. Whether a line finds a segment that a splice has just returned depends on the
  // retire order, so each frame must arrive intact or be counted once as no buffer.
  task automatic test_nobuf_start();
    int refused;
    int earlier;
    watchdog_cycles = 60000;
    reset_block();
    start_links(40, 1'b1);
    apb_write(REG_RECLAIM_LEVEL, 32'd0);
    apb_write(REG_ABANDON_TICKS, 32'd0);

    step_name = "buffer filled to eight segments with the fabric stopped";
    ready_mode = READY_LOW;
    for (int i = 0; i < 9; i++) begin
      send_frame(make_frame(i % 8, 1'b1, 1518));
    end
    for (int i = 0; i < 11; i++) begin
      send_frame(make_frame(i % 8, 1'b1, 64));
    end
    wait_links_empty();
    repeat (100) @(posedge clk);
    check_free(9);
    links_go = 1'b0;

    step_name = "slot-8 lines refused after the end events, next frames at the earliest";
    may_codes[CNT_NOBUF] = 1'b1;
    align_links();
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, 1'b1, 129, MAY));
      send_frame(make_frame(l, 1'b1, 64, MAY));
    end
    go_links();
    wait_links_empty();
    repeat (100) @(posedge clk);
    ready_mode = READY_HIGH;
    wait_delivered(10000);
    wait_fabric_quiet(10000);
    read_nobuf(refused);
    $display("no-buffer start: %0d frames refused with the fabric stopped", refused);
    if (refused == 0) begin
      fail("no line was refused a buffer");
    end

    step_name = "lock-step mix with the fabric ready, until the free list runs out";
    links_go = 1'b0;
    lockstep_mix(32'd1, 3);
    go_links();
    wait_links_empty();
    wait_fabric_quiet(10000);
    earlier = refused;
    read_nobuf(refused);
    $display("no-buffer start: %0d frames refused with the fabric ready", refused - earlier);
    if (refused == earlier) begin
      fail("the free list never ran out");
    end

    step_name = "a frame on every link after the refusals";
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, l % 2 == 0, 100));
    end
    finish_run();
  endtask

  // draws of a fixed sequence, so that a schedule is the same in every simulator
  bit [31:0] draw_state = 32'd1;

  function automatic int draw(int high, int low);
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    return low + int'(draw_state[31:8] % 24'(high - low + 1));
  endfunction

  // one frame of the lock-step mix: express, whole preemptable, or preempted by one express
  // frame; runts are counted and the rest may be refused a buffer
  function automatic void mixed_frame(int link, int kind, int length);
    Frame f = make_frame(link, kind == 0, length, (length < 64) ? NEVER : MAY);
    if (length < 64) begin
      add_count(link, CNT_RUNT);
    end
    if (kind == 2 && length >= 128) begin
      int cuts [$] = '{draw(length - 64, 60)};
      send_fragments(f, cuts, 1, draw(200, 64));
    end else begin
      send_frame(f);
    end
  endfunction

  function automatic void lockstep_gap(int extra);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b1;
      links[l].fast_gap_extra = extra;
    end
  endfunction

  // Every link in lock step at a word every 2 cycles, with 9 or 10 idle cycles between mPackets
  // drawn for each round. Rounds of mixed frames of 5 to 1,518 bytes drain at line rate. Then
  // seven links hold first fragments of 23 segments in all, a round of 1,518-byte frames ends
  // together and leaves eight segments, and the free list runs out behind the 129-byte express
  // frames of the next round while the long frames drain. Those are followed at the shortest
  // gap, because the last of their refusals comes 8 cycles after the end events.
  function automatic void lockstep_mix(bit [31:0] seed, int mixed_rounds);
    int held [8] = '{300, 300, 300, 300, 300, 450, 450, 0};
    Frame suspended [8];
    int cuts [8][$];
    draw_state = seed;
    align_links();
    for (int r = 0; r < mixed_rounds; r++) begin
      lockstep_gap(draw(2, 1));
      for (int l = 0; l < 8; l++) begin
        mixed_frame(l, draw(2, 0), draw(1518, 5));
      end
      align_links();
    end

    lockstep_gap(draw(2, 1));
    for (int l = 0; l < 8; l++) begin
      if (held[l] > 0) begin
        suspended[l] = make_frame(l, 1'b0, 1518, MAY);
        cuts[l] = '{held[l]};
        start_preemptable(suspended[l], cuts[l]);
        send_fragment(suspended[l], cuts[l], 0);
      end
    end
    align_links();
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, held[l] > 0, 1518));
    end
    lockstep_gap(0);
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, 1'b1, 129, MAY));
    end
    lockstep_gap(draw(2, 1));
    for (int l = 0; l < 8; l++) begin
      send_frame(make_frame(l, 1'b1, 64, MAY));
      if (held[l] > 0) begin
        send_fragment(suspended[l], cuts[l], 1);
      end
    end
  endfunction

  // until the fabric port has offered nothing for 100 cycles
  task automatic wait_fabric_quiet(int timeout);
    int quiet = 0;
    int waited = 0;
    while (quiet < 100) begin
      @(posedge clk);
      quiet = fab_valid ? 0 : quiet + 1;
      waited++;
      if (waited > timeout) begin
        fail("the fabric port never went quiet");
      end
    end
  endtask

  // the lowest free segment count that STATUS shows until the links and the fabric port are quiet
  task automatic watch_free(int timeout);
    int lowest = 128;
    bit polling = 1'b1;
    fork
      begin
        bit [31:0] status;
        while (polling) begin
          apb_read(REG_STATUS, status);
          if (int'(status[15:8]) < lowest) begin
            lowest = int'(status[15:8]);
          end
        end
      end
      begin
        wait_links_empty();
        wait_fabric_quiet(timeout);
        polling = 1'b0;
      end
    join
    $display("free segments fell to %0d", lowest);
  endtask

  // reclaim rate: every register at its reset value and every link at 1 Gb/s from the same cycle.
  // Links 0 and 1 suspend a preemptable frame after its first 150 bytes for four 1,518-byte express
  // frames, and the six other links send five express frames. Of the cuts from 100 to 400 bytes,
  // 150 leaves the fewest free segments (16). The reclaim must not drop the suspended frames,
  // since the buffer holds this load.
  task automatic test_reclaim_rate();
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(40);
    for (int l = 0; l < 8; l++) begin
      links[l].fast = 1'b0;
      if (l < 2) begin
        int cuts [$] = '{150};
        links[l].number = l;
        send_fragments(make_frame(l, 1'b0, 1518), cuts, 4, 1518);
      end else begin
        for (int i = 0; i < 5; i++) begin
          send_frame(make_frame(l, 1'b1, 1518));
        end
      end
    end
    go_links();
    watch_free(10000);
    for (int l = 0; l < 2; l++) begin
      bit [31:0] value;
      apb_read(counter_address(l, CNT_ABANDON), value);
      if (value != 0) begin
        fail($sformatf("link %0d counted %0d suspended frames as abandoned", l, value));
      end
    end
    finish_run();
  endtask

  // reclaim need: every link holds the first 1,420 bytes of a preempted frame, 96 segments in all,
  // and then sends 1,518-byte express frames at 1 Gb/s. Each suspended frame must be dropped once
  // as abandoned, its last fragment ignored, and every express frame stored.
  task automatic test_reclaim_need();
    watchdog_cycles = 60000;
    reset_block();
    pool.choose(40);
    for (int l = 0; l < 8; l++) begin
      Frame held = make_frame(l, 1'b0, 1518, NEVER);
      int cuts [$] = '{1420};
      links[l].fast = 1'b0;
      start_preemptable(held, cuts);
      send_fragment(held, cuts, 0);
      add_count(l, CNT_ABANDON);
      for (int i = 0; i < 4; i++) begin
        send_frame(make_frame(l, 1'b1, 1518));
      end
      send_fragment(held, cuts, 1);
    end
    go_links();
    watch_free(10000);
    finish_run();
  endtask

endmodule
