`timescale 1ns/1ps

module mmrx_apb_tb;
  import mmrx_tb_pkg::*;

  localparam real CLK_PERIOD = 12.8;
  localparam real PCLK_PERIOD = 25.0;
  localparam real STEP = 0.05;
  // pclk runs a quarter step behind the core clock's grid, and every reset offset lies half a step
  // off the grid, so that no reset edge meets a clock edge exactly and zero-delay races stay out
  localparam real PCLK_SHIFT = 0.0125;
  localparam int ACCESS_LIMIT = 800;
  localparam int RESET_CYCLES = 6;
  localparam real TRIAL_LIMIT = 40000.0;
  localparam int SHOWN_MISSES = 3;
  localparam int CRC_ERRORS = 5;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic [7:0]   rx_valid = '0;
  logic [7:0]   rx_sop = '0;
  logic [7:0]   rx_eop = '0;
  logic [7:0]   rx_err = '0;
  logic [1:0]   rx_bytes [8] = '{default: '0};
  logic [31:0]  rx_data [8] = '{default: '0};

  logic         fab_valid;
  logic         fab_sop;
  logic         fab_eop;
  logic [127:0] fab_data;
  logic [3:0]   fab_bytes;
  logic [31:0]  fab_desc;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [8:0]   scan_out;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(PCLK_SHIFT);
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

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
    .fab_ready   (1'b1),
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
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // results
  int unsigned misses = 0;
  int unsigned sweep_misses = 0;
  int unsigned trials = 0;
  int unsigned effects = 0;
  int unsigned error_ends = 0;
  bit          trial_failed;
  string       trial_name;

  function automatic void miss(string text);
    misses++;
    sweep_misses++;
    trial_failed = 1'b1;
    if (sweep_misses <= SHOWN_MISSES) begin
      $error("%s: %s", trial_name, text);
    end
  endfunction

  // requests and answers at the register unit
  typedef struct {
    realtime    at;
    longint     edge_number;
    bit         write;
    bit [11:0]  address;
    bit [31:0]  wdata;
  } request_t;

  request_t requests [$];
  int       request_count = 0;
  realtime  answers [$];
  longint   clk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (dut.u_regs.req_valid === 1'b1) begin
      requests.push_back('{$realtime, clk_edges, dut.u_regs.req_write, dut.u_regs.req_addr, dut.u_regs.req_wdata});
      request_count++;
    end
  end

  always @(posedge dut.u_regs.req_done) begin
    answers.push_back($realtime);
  end

  function automatic string describe(request_t r);
    return $sformatf("%s of %03h at %0.3f ns", r.write ? "write" : "read", r.address, r.at);
  endfunction

  // apb master, reset together with the slave by presetn
  typedef struct {
    bit         write;
    bit [11:0]  address;
    bit [31:0]  wdata;
    realtime    setup;
    longint     start_edge;
    realtime    finish;
    bit         ended;
    bit         error;
    bit [31:0]  rdata;
  } access_t;

  bit master_reset = 1'b0;
  int accesses_since_reset = 0;

  always @(negedge presetn) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    master_reset = 1'b1;
  end

  task automatic apb_run(inout access_t access);
    access.ended = 1'b0;
    access.error = 1'b0;
    access.rdata = '0;
    @(negedge pclk);
    master_reset = 1'b0;
    access.setup = $realtime;
    if (presetn) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = access.write;
      apb_paddr = access.address;
      apb_pwdata = access.wdata;
      @(negedge pclk);
      if (!master_reset) begin
        apb_penable = 1'b1;
      end
      access.start_edge = -1;
      for (int waited = 0; !master_reset; waited++) begin
        @(posedge pclk);
        if (waited == 0) begin
          access.start_edge = clk_edges;
        end
        if (master_reset) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          accesses_since_reset++;
          access.ended = 1'b1;
          access.error = apb_pslverr;
          access.rdata = apb_prdata;
          break;
        end
        if (waited == ACCESS_LIMIT) begin
          miss($sformatf("%s of %03h not completed after %0d pclk cycles", access.write ? "write" : "read",
                         access.address, ACCESS_LIMIT));
          break;
        end
      end
    end
    access.finish = $realtime;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic access_t make_access(bit write, bit [11:0] address, bit [31:0] wdata = '0);
    access_t access;
    access.write = write;
    access.address = address;
    access.wdata = wdata;
    return access;
  endfunction

  // The fewest core clock edges from the first access cycle to the request at the register unit, over
  // the normal accesses. A request of a trial that comes sooner was not sent by its access.
  longint shortest_latency = -1;

  function automatic void check_latency(access_t access, request_t request);
    longint latency = request.edge_number - access.start_edge;
    if (access.start_edge < 0 || latency < shortest_latency) begin
      miss($sformatf("the register unit took a %s, %0d core clock edges after the access began, where a normal access takes %0d",
                     describe(request), latency, shortest_latency));
    end
  endfunction

  // a normal access: exactly one request of the same kind at the register unit, no error
  task automatic checked_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    access_t access = make_access(write, address, wdata);
    int first = requests.size();
    apb_run(access);
    rdata = access.rdata;
    if (!access.ended) begin
      return;
    end
    if (access.error) begin
      miss($sformatf("%s of %03h ended with apb_pslverr", write ? "write" : "read", address));
    end
    if (requests.size() - first != 1) begin
      miss($sformatf("%s of %03h reached the register unit %0d times", write ? "write" : "read", address,
                     requests.size() - first));
    end else if (requests[first].write != write || requests[first].address != address
                 || (write && requests[first].wdata != wdata)) begin
      miss($sformatf("%s of %03h reached the register unit as a %s", write ? "write" : "read", address,
                     describe(requests[first])));
    end else if (shortest_latency < 0 || requests[first].edge_number - access.start_edge < shortest_latency) begin
      shortest_latency = requests[first].edge_number - access.start_edge;
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    checked_access(1'b1, address, value, rdata);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] value, string name);
    bit [31:0] rdata;
    checked_access(1'b0, address, '0, rdata);
    if (rdata != value) begin
      miss($sformatf("%s reads %08h, expected %08h", name, rdata, value));
    end
  endtask

  // link 0: mPackets of two frame bytes, each counted as a CRC error
  task automatic send_crc_errors(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      rx_valid[0] = 1'b1;
      rx_sop[0] = 1'b1;
      rx_eop[0] = 1'b0;
      rx_data[0] = {16'd0, 8'd0, SMD_E};
      @(negedge clk);
      rx_valid[0] = 1'b0;
      @(negedge clk);
      rx_valid[0] = 1'b1;
      rx_sop[0] = 1'b0;
      rx_eop[0] = 1'b1;
      rx_bytes[0] = 2'd1;
      rx_data[0] = $urandom;
      @(negedge clk);
      rx_valid[0] = 1'b0;
      rx_eop[0] = 1'b0;
      repeat (9) @(negedge clk);
    end
    repeat (40) @(posedge clk);
  endtask

  // both resets, then the table's initialization
  bit [31:0] abandon_value = 32'd64;

  task automatic restart_block();
    bit [31:0] status = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #3;
    rst_n = 1'b1;
    presetn = 1'b1;
    accesses_since_reset = 0;
    repeat (530) @(posedge clk);
    for (int reads = 0; reads < 20 && !status[0]; reads++) begin
      checked_access(1'b0, REG_STATUS, '0, status);
    end
    if (!status[0]) begin
      miss($sformatf("STATUS reads %08h after the reset", status));
    end
    abandon_value = 32'd64;
  endtask

  // trials
  typedef enum int {IDLE, FLIGHT, WAITING, ANSWERED} phase_t;

  string reset_name = "";
  string case_name = "none";
  bit    core_reset;
  real   span;
  realtime trial_start;
  bit    trial_running = 1'b0;

  realtime reset_time;
  realtime release_time;
  bit      ready_at_reset;

  always #1000 begin
    if (trial_running && $realtime - trial_start > TRIAL_LIMIT) begin
      miss($sformatf("trial not finished after %0.0f ns", TRIAL_LIMIT));
      finish_run();
    end
  end

  task automatic reference_edge();
    if (core_reset) begin
      @(posedge pclk);
    end else begin
      @(posedge clk);
    end
  endtask

  // the event that a phase starts from, then the next edge of the clock that matters
  task automatic anchor(phase_t phase, int first_request);
    case (phase)
      IDLE: begin
        repeat (3) @(posedge pclk);
        reference_edge();
      end
      FLIGHT: begin
        if (core_reset) begin
          wait (apb_psel === 1'b1);
          @(posedge pclk);
        end else begin
          wait (apb_penable === 1'b1);
          @(posedge pclk);
          @(posedge clk);
        end
      end
      WAITING: begin
        wait (request_count > first_request);
        if (core_reset) begin
          @(posedge pclk);
        end
      end
      ANSWERED: begin
        wait (apb_pready === 1'b1);
        if (!core_reset) begin
          @(posedge clk);
        end
      end
    endcase
  endtask

  task automatic reset_pulse(phase_t phase, int first_request, real offset);
    anchor(phase, first_request);
    #(offset);
    reset_time = $realtime;
    ready_at_reset = (apb_pready === 1'b1);
    if (core_reset) begin
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge pclk);
      #3;
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      #3;
      presetn = 1'b1;
    end
    release_time = $realtime;
    accesses_since_reset = 0;
  endtask

  // apb reset: the last access or the one in flight is a counter clear, with link 0 at five errors
  task automatic apb_reset_trial(phase_t phase, int parity, real offset);
    access_t access = make_access(1'b1, REG_COUNTER_CLEAR, 32'd1);
    bit [31:0] rdata;
    int first;
    int taken;
    bit [31:0] crc_expected;

    if (accesses_since_reset % 2 != parity) begin
      expect_register(REG_ID, ID_VALUE, "ID");
    end
    write_register(REG_COUNTER_CLEAR, 32'd1);
    send_crc_errors(CRC_ERRORS);

    first = requests.size();
    fork
      if (phase != IDLE) begin
        apb_run(access);
      end
      reset_pulse(phase, first, offset);
    join

    taken = requests.size() - first;
    if (phase == IDLE && taken != 0) begin
      miss($sformatf("no access was made, but the register unit took %0d, the first a %s", taken,
                     describe(requests[first])));
    end
    if (phase != IDLE && taken > 1) begin
      miss($sformatf("one access was made, but the register unit took %0d: %s, then %s", taken,
                     describe(requests[first]), describe(requests[first + 1])));
    end
    for (int i = first; i < requests.size(); i++) begin
      if (requests[i].address != REG_COUNTER_CLEAR || !requests[i].write) begin
        miss($sformatf("the register unit took a %s, not made by the master", describe(requests[i])));
      end else if (phase != IDLE) begin
        check_latency(access, requests[i]);
      end
    end

    effects += (phase != IDLE && taken != 0);
    crc_expected = (phase != IDLE && taken != 0) ? 32'd0 : 32'(CRC_ERRORS);
    expect_register(REG_COUNTERS + 12'(CNT_CRC * 4), crc_expected, "link 0 CRC counter");
    expect_register(REG_ABANDON_TICKS, abandon_value, "ABANDON_TICKS");
    abandon_value = {24'd0, 8'(trials + 1)};
    write_register(REG_ABANDON_TICKS, abandon_value);
    expect_register(REG_ABANDON_TICKS, abandon_value, "ABANDON_TICKS after a write");
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // core reset: the access is a read of ID after a write of ABANDON_TICKS, so stale data differs
  task automatic core_reset_trial(phase_t phase, real offset);
    access_t access = make_access(1'b0, REG_ID);
    bit [31:0] status;
    int first;
    int first_answer;
    int early = 0;
    int late = 0;
    bit answered = 1'b0;

    abandon_value = {24'd0, 8'(trials + 1)};
    write_register(REG_ABANDON_TICKS, abandon_value);

    first = requests.size();
    first_answer = answers.size();
    fork
      if (phase != IDLE) begin
        apb_run(access);
      end
      reset_pulse(phase, first, offset);
    join

    for (int i = first; i < requests.size(); i++) begin
      if (requests[i].at < reset_time) begin
        early++;
      end else if (requests[i].at > release_time) begin
        late++;
      end else begin
        miss($sformatf("the register unit took a %s while rst_n was low", describe(requests[i])));
      end
      if (requests[i].write || requests[i].address != REG_ID) begin
        miss($sformatf("the register unit took a %s, not made by the master", describe(requests[i])));
      end else if (phase != IDLE) begin
        check_latency(access, requests[i]);
      end
    end
    for (int i = first_answer; i < answers.size(); i++) begin
      answered |= (answers[i] < reset_time);
    end

    if (phase == IDLE) begin
      if (early + late != 0) begin
        miss($sformatf("no access was made, but the register unit took %0d", early + late));
      end
    end else if (!access.ended) begin
      miss("the access was not ended");
    end else if (early + late > 1) begin
      miss($sformatf("one access was made, but the register unit took %0d", early + late));
    end else if (ready_at_reset) begin
      effects++;
      if (access.error || access.rdata != ID_VALUE) begin
        miss($sformatf("apb_pready was high when rst_n fell, but the access ended with apb_pslverr %0d, apb_prdata %08h",
                       access.error, access.rdata));
      end
    end else if (access.error) begin
      error_ends++;
      if (access.finish > release_time) begin
        miss($sformatf("the access ended with apb_pslverr %0.1f ns after rst_n rose", access.finish - release_time));
      end
      if (late != 0) begin
        miss("the access ended with apb_pslverr, and its request reached the core after the reset");
      end
    end else begin
      effects++;
      if (access.rdata != ID_VALUE) begin
        miss($sformatf("the access ended with apb_pready 1, apb_pslverr 0, apb_prdata %08h, expected apb_pslverr high",
                       access.rdata));
      end else if (early == 1 && !answered) begin
        miss("the core had not answered when rst_n fell, but the access ended without apb_pslverr");
      end else if (early == 0 && late != 1) begin
        miss("the access ended without apb_pslverr, and without a request after the reset");
      end
    end

    checked_access(1'b0, REG_STATUS, '0, status);
    if (!status[0]) begin
      miss($sformatf("STATUS reads %08h after the core reset", status));
    end
    abandon_value = 32'd64;
    expect_register(REG_ABANDON_TICKS, abandon_value, "ABANDON_TICKS after the core reset");
    abandon_value = {24'd0, 8'(trials + 2)};
    write_register(REG_ABANDON_TICKS, abandon_value);
    expect_register(REG_ABANDON_TICKS, abandon_value, "ABANDON_TICKS after a write");
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // sweep
  string phase_names [4] = '{"idle", "in flight", "waiting", "answered"};

  task automatic sweep(phase_t phase, int parity);
    int offsets = int'(span / STEP);
    int failed = 0;
    real first_failed = -1.0;
    real last_failed = -1.0;
    string outcome;
    effects = 0;
    error_ends = 0;
    sweep_misses = 0;
    // from the setup edge, the core reset sweeps the setup cycle and the first access cycle
    if (core_reset && phase == FLIGHT) begin
      offsets = 2 * offsets;
    end
    for (int k = 0; k < offsets; k++) begin
      real offset = STEP / 2.0 + k * STEP;
      trial_name = $sformatf("%s at +%0.3f ns, %s%s", reset_name, offset, phase_names[phase],
                             core_reset ? "" : $sformatf(", parity %0d", parity));
      trial_failed = 1'b0;
      trial_start = $realtime;
      trial_running = 1'b1;
      if (core_reset) begin
        core_reset_trial(phase, offset);
      end else begin
        apb_reset_trial(phase, parity, offset);
      end
      trial_running = 1'b0;
      trials++;
      if (trial_failed) begin
        failed++;
        if (first_failed < 0.0) begin
          first_failed = offset;
        end
        last_failed = offset;
        restart_block();
      end
    end
    if (core_reset) begin
      outcome = $sformatf("%0d ended with apb_pslverr, %0d normally", error_ends, effects);
    end else begin
      outcome = $sformatf("the access took effect in %0d", effects);
    end
    if (failed == 0) begin
      $display("%s %s%s: %0d offsets passed, %s", reset_name, phase_names[phase],
               core_reset ? "" : $sformatf(", parity %0d", parity), offsets, outcome);
    end else begin
      $display("%s %s%s: %0d of %0d offsets failed, from +%0.3f to +%0.3f ns, %s", reset_name, phase_names[phase],
               core_reset ? "" : $sformatf(", parity %0d", parity), failed, offsets, first_failed, last_failed,
               outcome);
    end
  endtask

  function automatic void finish_run();
    $display("case %s, reset %s: %0d trials, %0d misses", case_name, reset_name, trials, misses);
    if (misses == 0) begin
      $display("SKEW PASS");
    end else begin
      $display("SKEW FAIL %0d", misses);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("reset=%s", reset_name) || !(reset_name inside {"presetn", "rst_n"})) begin
      $error("+reset=presetn or +reset=rst_n is required");
      $display("SKEW FAIL");
      $finish;
    end
    core_reset = (reset_name == "rst_n");
    // the period of the clock that the reset races: pclk for rst_n, two core cycles for presetn
    // so that a whole pclk period is covered too
    span = core_reset ? PCLK_PERIOD : 2.0 * CLK_PERIOD;

    // the resets fall at time zero so that the asynchronous clears see an edge
    #0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trial_name = "start";
    restart_block();
    expect_register(REG_ID, ID_VALUE, "ID");

    for (int phase = IDLE; phase <= ANSWERED; phase++) begin
      if (core_reset) begin
        sweep(phase_t'(phase), 0);
      end else begin
        sweep(phase_t'(phase), 0);
        sweep(phase_t'(phase), 1);
      end
    end
    $display("requests reach the register unit %0d core clock edges after the first access cycle at the soonest",
             shortest_latency);
    finish_run();
  end

endmodule
