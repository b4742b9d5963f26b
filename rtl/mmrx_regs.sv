module mmrx_regs
  import mmrx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_ready,

  input  logic                     req_valid,
  input  logic                     req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              req_wdata,
  output logic                     req_done,
  output logic [31:0]              req_rdata,
  output logic                     req_error,

  input  logic [CONTEXTS-1:0]      cnt_valid,
  input  logic [CONTEXTS-1:0][3:0] cnt_code,
  input  logic [7:0]               free_count,
  input  logic [7:0]               ovf_frames,
  input  logic [5:0]               dq_level,
  input  logic [23:0]              time_now,

  output logic [31:0]              tick_increment,
  output logic [7:0]               abandon_ticks,
  output logic [6:0]               reclaim_level,

  output logic                     win_valid,
  output logic                     win_write,
  output logic [8:0]               win_index,
  output logic [63:0]              win_wdata,
  input  logic                     win_busy,
  input  logic                     win_rdata_valid,
  input  logic [63:0]              win_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h6D6D_7278;
  localparam logic [31:0] TICK_DEFAULT = 32'd14096386;
  localparam logic [7:0] ABANDON_DEFAULT = 8'd64;
  localparam logic [6:0] RECLAIM_DEFAULT = 7'd24;

  // register addresses (word index)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_TICK = 10'h002;
  localparam logic [9:0] ADDR_ABANDON = 10'h003;
  localparam logic [9:0] ADDR_RECLAIM = 10'h004;
  localparam logic [9:0] ADDR_CLEAR = 10'h005;
  localparam logic [9:0] ADDR_TIME = 10'h006;
  localparam logic [9:0] ADDR_INDEX = 10'h008;
  localparam logic [9:0] ADDR_DATA0 = 10'h009;
  localparam logic [9:0] ADDR_DATA1 = 10'h00A;
  localparam logic [9:0] ADDR_COMMAND = 10'h00B;

  logic [15:0] counter [LINKS][COUNTERS];

  // unit clock gate, open in reset so that simulation applies the reset even without a reset edge
  logic gclk;
  logic unit_enable;

  assign unit_enable = !rst_n | req_valid | req_done | win_valid | win_rdata_valid | (|cnt_valid);

  mmrx_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // decode
  logic [9:0]  word;
  logic [9:0]  counter_word;
  logic [2:0]  counter_link;
  logic [3:0]  counter_code;
  logic        counter_hit;
  logic        do_write;

  assign word = req_addr[11:2];
  assign counter_word = word - 10'h040;
  assign counter_link = counter_word[6:4];
  assign counter_code = counter_word[3:0];
  assign counter_hit = (counter_word[9:7] == 3'd0) & (counter_code < 4'(COUNTERS));
  assign do_write = req_valid & req_write;

  // read data and error of the access
  logic [31:0] read_data;
  logic        access_error;

  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    case (word)
      ADDR_ID: begin
        read_data = ID_VALUE;
        access_error = req_write;
      end
      ADDR_STATUS: begin
        read_data = {2'd0, dq_level, ovf_frames, free_count, 7'd0, core_ready};
        access_error = req_write;
      end
      ADDR_TICK: read_data = tick_increment;
      ADDR_ABANDON: read_data = {24'd0, abandon_ticks};
      ADDR_RECLAIM: read_data = {25'd0, reclaim_level};
      ADDR_CLEAR: read_data = '0;
      ADDR_TIME: begin
        read_data = {8'd0, time_now};
        access_error = req_write;
      end
      ADDR_INDEX: read_data = {23'd0, win_index};
      ADDR_DATA0: read_data = win_wdata[31:0];
      ADDR_DATA1: read_data = win_wdata[63:32];
      ADDR_COMMAND: read_data = {31'd0, win_busy};
      default: begin
        if (counter_hit) begin
          read_data = {16'd0, counter[counter_link][counter_code]};
          access_error = req_write;
        end else begin
          access_error = 1'b1;
        end
      end
    endcase
  end

  // response, held until the next access
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_done <= 1'b0;
    end else begin
      req_done <= req_valid;
    end
  end

  logic response_clk;

  mmrx_clock_gate u_response_gate (
    .clk     (gclk),
    .enable  (req_valid),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    req_rdata <= read_data;
    req_error <= access_error;
  end

  // configuration
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tick_increment <= TICK_DEFAULT;
      abandon_ticks <= ABANDON_DEFAULT;
      reclaim_level <= RECLAIM_DEFAULT;
    end else if (do_write) begin
      if (word == ADDR_TICK) begin
        tick_increment <= req_wdata;
      end
      if (word == ADDR_ABANDON) begin
        abandon_ticks <= req_wdata[7:0];
      end
      if (word == ADDR_RECLAIM) begin
        reclaim_level <= req_wdata[6:0];
      end
    end
  end

  // table window
  logic command_accepted;

  assign command_accepted = do_write & (word == ADDR_COMMAND) & !win_busy & (req_wdata[31:2] == '0) & (req_wdata[1] ^ req_wdata[0]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_write <= 1'b0;
      win_index <= '0;
      win_wdata <= '0;
    end else begin
      win_valid <= command_accepted;
      if (command_accepted) begin
        win_write <= req_wdata[1];
      end
      if (do_write & (word == ADDR_INDEX)) begin
        win_index <= req_wdata[8:0];
      end
      if (win_rdata_valid) begin
        win_wdata <= win_rdata;
      end else if (do_write & (word == ADDR_DATA0)) begin
        win_wdata[31:0] <= req_wdata;
      end else if (do_write & (word == ADDR_DATA1)) begin
        win_wdata[63:32] <= req_wdata;
      end
    end
  end

  // error counters: the two contexts of a link may count the same code in one cycle
  logic clear;
  logic flush;

  assign clear = do_write & (word == ADDR_CLEAR);
  assign flush = clear | !rst_n;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    for (genvar code = 0; code < COUNTERS; code++) begin : g_code
      logic        preemptable_hit;
      logic        express_hit;
      logic [16:0] sum;
      logic        counter_load;
      logic        counter_clk;
      logic [15:0] count;

      assign preemptable_hit = cnt_valid[2 * link] & (cnt_code[2 * link] == 4'(code));
      assign express_hit = cnt_valid[2 * link + 1] & (cnt_code[2 * link + 1] == 4'(code));
      assign counter[link][code] = count;
      assign sum = {1'b0, count} + {15'd0, preemptable_hit & express_hit, preemptable_hit ^ express_hit};
      assign counter_load = flush | preemptable_hit | express_hit;

      mmrx_clock_gate u_gate (
        .clk     (gclk),
        .enable  (counter_load),
        .scan_en (scan_en),
        .gclk    (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= '0;
        end else begin
          count <= sum[15:0] | {16{sum[16]}};
        end
      end
    end
  end

endmodule
