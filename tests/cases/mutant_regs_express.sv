module mmrx_regs_express
  import mmrx_pkg::*;
#(
  parameter bit LIMIT = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     core_ready,
  input  logic                     req_valid,
  input  logic                     req_write,
  input  logic [11:0]              req_addr,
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

  // the express contexts (odd numbers) never carry the abandon code, which LIMIT takes to 0 here
  logic [CONTEXTS-1:0][3:0] cnt_code_express;

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_context
    if (LIMIT && (ctx % 2 == 1)) begin : g_express
      assign cnt_code_express[ctx] = (cnt_code[ctx] == 4'(CNT_ABANDON)) ? 4'd0 : cnt_code[ctx];
    end else begin : g_preemptable
      assign cnt_code_express[ctx] = cnt_code[ctx];
    end
  end

  mmrx_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_done        (req_done),
    .req_rdata       (req_rdata),
    .req_error       (req_error),
    .cnt_valid       (cnt_valid),
    .cnt_code        (cnt_code_express),
    .free_count      (free_count),
    .ovf_frames      (ovf_frames),
    .dq_level        (dq_level),
    .time_now        (time_now),
    .tick_increment  (tick_increment),
    .abandon_ticks   (abandon_ticks),
    .reclaim_level   (reclaim_level),
    .win_valid       (win_valid),
    .win_write       (win_write),
    .win_index       (win_index),
    .win_wdata       (win_wdata),
    .win_busy        (win_busy),
    .win_rdata_valid (win_rdata_valid),
    .win_rdata       (win_rdata)
  );

endmodule
