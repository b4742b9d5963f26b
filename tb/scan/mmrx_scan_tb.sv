`timescale 1ns/1ps

module mmrx_scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 1 << 16;

  // both clocks shift at 20 MHz and in phase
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
  logic         fab_ready = 1'b0;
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

  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  always begin
    #25;
    clk = !clk;
    pclk = !pclk;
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

  // Each chain is first filled with zeros for as many cycles as the netlist has flops.
  // A single one then marks the start of the pattern 0011 repeated.
  int unsigned flops;
  int unsigned fill;

  function automatic logic pattern_bit(int unsigned cycle);
    if (cycle < fill) begin
      return 1'b0;
    end
    if (cycle == fill) begin
      return 1'b1;
    end
    return ((cycle - fill - 1) % 4) >= 2;
  endfunction

  logic [CHAINS-1:0] observed [];
  int                length [CHAINS];
  int unsigned       misses = 0;
  int unsigned       cycle;
  int unsigned       done;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no +flops given");
    end
    fill = flops;
    observed = new[MAX_CYCLES];
    foreach (length[chain]) begin
      length[chain] = -1;
    end

    // Each cycle the outputs are read and the next input bit is set on the falling edge.
    cycle = 0;
    done = 0;
    while (done != CHAINS && cycle < MAX_CYCLES) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = {CHAINS{pattern_bit(cycle)}};
      done = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && cycle > fill && scan_out[chain] === 1'b1) begin
          length[chain] = cycle - fill;
        end
        if (length[chain] < 0 && cycle > fill + flops) begin
          length[chain] = 0;
        end
        if (length[chain] == 0 || (length[chain] > 0 && cycle >= fill + 2 * length[chain] + 8)) begin
          done++;
        end
      end
      cycle++;
    end

    // compare every bit out of each chain against the bit shifted in its length earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned wrong;
      int unsigned unknown;
      int unsigned compared;
      wrong = 0;
      unknown = 0;
      compared = 0;
      if (length[chain] <= 0) begin
        misses++;
        $error("chain %0d: no marker within %0d cycles of the fill", chain, flops);
        continue;
      end
      for (int unsigned out_cycle = length[chain]; out_cycle < cycle; out_cycle++) begin
        logic expected;
        expected = pattern_bit(out_cycle - length[chain]);
        compared++;
        if ($isunknown(observed[out_cycle][chain])) begin
          unknown++;
        end else if (observed[out_cycle][chain] !== expected) begin
          wrong++;
        end
      end
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain], compared, wrong, unknown);
      if (wrong != 0 || unknown != 0) begin
        misses++;
        $error("chain %0d: %0d wrong and %0d unknown bits", chain, wrong, unknown);
      end
    end

    if (misses == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d", misses);
    end
    $finish;
  end

endmodule
