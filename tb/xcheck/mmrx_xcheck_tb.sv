`timescale 1ns/1ps

module mmrx_xcheck_tb;

  localparam real CLK_HALF = 6.4;
  localparam real PCLK_HALF = 12.5;
  localparam int RESET_CYCLES = 8;
  localparam int READY_CYCLES = 1000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic [7:0]   rx_valid = '0;
  logic [7:0]   rx_sop = '0;
  logic [7:0]   rx_eop = '0;
  logic [7:0]   rx_err = '0;
  logic [1:0]   rx_bytes [8] = '{default: '0};
  logic [31:0]  rx_data [8] = '{default: '0};

  logic         fab_valid;
  logic         fab_sop;
  logic         fab_eop;
  logic         fab_ready = 1'b1;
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

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int unsigned misses = 0;
  int unsigned core_checks = 0;
  int unsigned apb_checks = 0;
  int unsigned unknown_data = 0;
  logic        checking = 1'b0;

  // Outputs are sampled on the falling edge, half a cycle after they change.
  // scan_out is left out: it carries the last register of each chain, which need not be reset.
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({fab_valid, fab_sop, fab_eop})) begin
        misses++;
        $error("core cycle %0d: fab_valid %b fab_sop %b fab_eop %b", core_checks, fab_valid, fab_sop, fab_eop);
      end
      if ($isunknown(fab_data)) begin
        unknown_data++;
      end
      if (fab_valid === 1'b1 && $isunknown({fab_data, fab_bytes, fab_desc})) begin
        misses++;
        $error("core cycle %0d: unknown fabric data with fab_valid high", core_checks);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        misses++;
        $error("apb cycle %0d: apb_pready %b apb_pslverr %b", apb_checks, apb_pready, apb_pslverr);
      end
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        misses++;
        $error("apb cycle %0d: unknown apb_prdata with apb_pready high", apb_checks);
      end
    end
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int unsigned waited = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      misses++;
      $error("APB read of 0x%03h not completed after %0d cycles", address, waited);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [31:0] status;
  logic        status_error;
  int unsigned reads;

  initial begin
    // both resets held over several cycles of each clock
    repeat (RESET_CYCLES) @(posedge pclk);
    #3.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    // STATUS bit 0 rises once the table is cleared
    repeat (520) @(posedge clk);
    reads = 0;
    status = '0;
    while (status[0] !== 1'b1 && core_checks < READY_CYCLES) begin
      apb_read(12'h004, status, status_error);
      reads++;
    end
    if (status[0] !== 1'b1) begin
      misses++;
      $error("core not ready %0d cycles after reset (STATUS 0x%08h)", core_checks, status);
    end else begin
      $display("core ready by core cycle %0d, STATUS 0x%08h after %0d reads", core_checks, status, reads);
    end
    repeat (16) @(posedge clk);

    $display("checked %0d core cycles and %0d APB cycles", core_checks, apb_checks);
    $display("fab_data unknown with fab_valid low in %0d core cycles", unknown_data);
    if (misses == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", misses);
    end
    $finish;
  end

endmodule
