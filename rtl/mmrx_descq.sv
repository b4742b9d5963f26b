module mmrx_descq
  import mmrx_pkg::*;
#(
  parameter int DQ_DEPTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               push,
  input  logic [ENTRY_W-1:0] push_entry,
  output logic               push_ready,
  output logic               pop_valid,
  output logic [ENTRY_W-1:0] pop_entry,
  input  logic               pop,
  output logic [5:0]         level,

  input  logic               ovf_valid,
  input  logic [SEG_W-1:0]   ovf_head,
  output logic               refill_done,
  output logic [SEG_W-1:0]   refill_tail,
  output logic               refill_rd_req,
  output logic [SEG_W-1:0]   refill_rd_seg,
  input  logic               refill_rd_grant,
  input  logic               refill_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]       refill_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int POINTER_W = $clog2(DQ_DEPTH);
  localparam logic [POINTER_W-1:0] LAST_INDEX = POINTER_W'(DQ_DEPTH - 1);
  localparam logic [5:0] FULL = 6'(DQ_DEPTH);

  if (DQ_DEPTH < 16 || DQ_DEPTH > 48) begin : g_depth_check
    $error("DQ_DEPTH must be 16 to 48");
  end

  logic                 gclk;
  logic                 unit_enable;
  logic                 refill_wait;
  logic                 refill_busy;
  logic                 refill_start;
  logic                 write_enable;
  logic [ENTRY_W-1:0]   write_entry;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [5:0]           count;
  logic [ENTRY_W-1:0]   selected [DQ_DEPTH];

  // unit clock gate
  // the clock runs during reset, so that a simulation started with the reset already low
  // still clears the registers behind the gate
  assign unit_enable = !rst_n | push | pop | ovf_valid | refill_busy;

  mmrx_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // a refill in flight holds a place for its entry
  assign refill_busy = refill_rd_req | refill_wait;
  assign push_ready = !((count == FULL) || (refill_busy && count == FULL - 6'd1));
  assign pop_valid = count != 6'd0;
  assign level = count;

  // overflow refill
  assign refill_start = ovf_valid & !refill_busy & !push & (count != FULL);
  assign refill_done = refill_wait & refill_rd_valid;
  assign refill_tail = refill_rd_data[DESC_W +: SEG_W];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      refill_rd_req <= 1'b0;
      refill_wait <= 1'b0;
      refill_rd_seg <= '0;
    end else begin
      if (refill_start) begin
        refill_rd_req <= 1'b1;
        refill_rd_seg <= ovf_head;
      end else if (refill_rd_grant) begin
        refill_rd_req <= 1'b0;
      end
      if (refill_rd_grant) begin
        refill_wait <= 1'b1;
      end else if (refill_rd_valid) begin
        refill_wait <= 1'b0;
      end
    end
  end

  // tracker pushes and refills never meet, because the tracker stops pushing while its overflow list is not empty
  assign write_enable = push | refill_done;
  assign write_entry = refill_done ? {refill_rd_data[DESC_W-1:0], refill_rd_seg} : push_entry;

  // pointers and count
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
      end
      if (write_enable && !pop) begin
        count <= count + 6'd1;
      end else if (pop && !write_enable) begin
        count <= count - 6'd1;
      end
    end
  end

  // entries
  for (genvar index = 0; index < DQ_DEPTH; index++) begin : g_entry
    logic load;
    logic entry_clock;
    logic [ENTRY_W-1:0] stored;

    assign load = write_enable && write_pointer == POINTER_W'(index);

    mmrx_clock_gate u_entry_gate (
      .clk     (gclk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_entry;
    end

    assign selected[index] = (read_pointer == POINTER_W'(index)) ? stored : '0;
  end

  // read select as an and-or tree, so that a depth that is no power of two never reads past the end
  always_comb begin
    pop_entry = '0;
    for (int index = 0; index < DQ_DEPTH; index++) begin
      pop_entry = pop_entry | selected[index];
    end
  end

endmodule
