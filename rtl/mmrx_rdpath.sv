module mmrx_rdpath
  import mmrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,

  input  logic                  dq_valid,
  input  logic [ENTRY_W-1:0]    dq_entry,
  output logic                  dq_pop,

  output logic [SEG_W-1:0]      link_addr,
  input  logic [SEG_W-1:0]      link_data,
  output logic                  rel_valid,
  output logic [SEG_W-1:0]      rel_head,
  output logic [SEG_W-1:0]      rel_tail,

  input  logic                  refill_rd_req,
  input  logic [SEG_W-1:0]      refill_rd_seg,
  output logic                  refill_rd_grant,
  output logic                  refill_rd_valid,
  output logic [127:0]          refill_rd_data,

  output logic [1:0]            ram_rd_en,
  output logic [1:0][ROW_W-1:0] ram_rd_row,
  input  logic [1:0][127:0]     ram_rd_data,

  output logic                  fab_valid,
  output logic                  fab_sop,
  output logic                  fab_eop,
  output logic [127:0]          fab_data,
  output logic [3:0]            fab_bytes,
  output logic [DESC_W-1:0]     fab_desc,
  input  logic                  fab_ready
);

  localparam int SKID_DEPTH = 3;

  logic                gclk;
  logic                unit_enable;

  // frame being read
  logic                active;
  logic                first;
  logic                last;
  logic [6:0]          remaining;
  logic [2:0]          position;
  logic [SEG_W-1:0]    segment;
  logic [SEG_W-1:0]    next_segment;
  logic [SEG_W-1:0]    head;
  logic [3:0]          last_bytes;
  logic [DESC_W-1:0]   desc;
  logic                desc_clock;
  logic [LEN_W-1:0]    entry_length;
  logic [LEN_W-1:0]    length_less_one;
  logic [ROW_W-1:0]    row;

  // reads and skid buffer
  logic                room;
  logic                issue;
  logic                last_issue;
  logic                bank1_read;
  logic                read_valid;
  logic                read_bank;
  logic [1:0]          fill_pointer;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [1:0]          skid_count;
  logic                skid_ready;
  logic                output_free;
  logic                output_load;
  logic                bypass;
  logic                skid_fill;
  logic                skid_take;
  logic [127:0]        line;
  logic                skid_sop [SKID_DEPTH];
  logic                skid_eop [SKID_DEPTH];
  logic [3:0]          skid_bytes [SKID_DEPTH];
  logic [DESC_W-1:0]   skid_desc [SKID_DEPTH];
  logic [127:0]        skid_data [SKID_DEPTH];
  logic                head_sop;
  logic                head_eop;
  logic [3:0]          head_bytes;
  logic [DESC_W-1:0]   head_desc;
  logic [127:0]        head_data;
  logic                output_clock;

  // refill reads
  logic                refill_read;
  logic [ENTRY_W-1:0]  refill_line;
  logic                refill_clock;

  // unit clock gate
  // the clock runs during reset, so that a simulation started with the reset already low
  // still clears the registers behind the gate
  assign unit_enable = !rst_n | dq_valid | active | read_valid | skid_ready | fab_valid | refill_rd_req | refill_read | refill_rd_valid | rel_valid;

  mmrx_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // read issue
  assign skid_ready = skid_count != 2'd0;
  assign room = 2'(read_valid) + skid_count < 2'(SKID_DEPTH);
  assign issue = active & room;
  assign last_issue = issue & last;
  assign dq_pop = core_ready & dq_valid & (!active | last_issue);

  // buffer read ports
  assign row = {segment, position[2:1]};
  assign bank1_read = issue & position[0];
  assign refill_rd_grant = refill_rd_req & !bank1_read;
  assign ram_rd_en[0] = issue & !position[0];
  assign ram_rd_en[1] = bank1_read | refill_rd_req;
  assign ram_rd_row[0] = row;
  assign ram_rd_row[1] = bank1_read ? row : {refill_rd_seg, 2'b00};

  // new frame
  assign entry_length = dq_entry[SEG_W +: LEN_W];
  assign length_less_one = entry_length - 1'b1;

  // chain walk
  // slot 0 is followed by slot 2 because slot 1 of the head segment holds the overflow descriptor line
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      remaining <= '0;
      position <= '0;
      segment <= '0;
      head <= '0;
      last_bytes <= '0;
    end else if (dq_pop) begin
      active <= 1'b1;
      first <= 1'b1;
      last <= length_less_one[LEN_W-1:4] == '0;
      remaining <= length_less_one[LEN_W-1:4];
      position <= '0;
      segment <= dq_entry[SEG_W-1:0];
      head <= dq_entry[SEG_W-1:0];
      last_bytes <= length_less_one[3:0];
    end else if (issue) begin
      active <= !last;
      first <= 1'b0;
      last <= remaining == 7'd1;
      remaining <= remaining - 7'd1;
      position <= first ? 3'd2 : position + 3'd1;
      if (position == 3'd7) begin
        segment <= next_segment;
      end
    end
  end

  mmrx_clock_gate u_desc_gate (
    .clk     (gclk),
    .enable  (dq_pop),
    .scan_en (scan_en),
    .gclk    (desc_clock)
  );

  always_ff @(posedge desc_clock) begin
    desc <= dq_entry[ENTRY_W-1:SEG_W];
  end

  // next segment looked up a cycle ahead, so the link table read is never in series with the read address
  assign link_addr = segment;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_segment <= '0;
    end else if (active) begin
      next_segment <= link_data;
    end
  end

  // release after the last read
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_head <= '0;
      rel_tail <= '0;
    end else begin
      rel_valid <= last_issue;
      if (last_issue) begin
        rel_head <= head;
        rel_tail <= segment;
      end
    end
  end

  // reads in flight
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank <= 1'b0;
      fill_pointer <= '0;
      refill_read <= 1'b0;
      refill_rd_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        read_bank <= position[0];
        fill_pointer <= write_pointer;
      end
      refill_read <= refill_rd_grant;
      refill_rd_valid <= refill_read;
    end
  end

  // refill line
  mmrx_clock_gate u_refill_gate (
    .clk     (gclk),
    .enable  (refill_read),
    .scan_en (scan_en),
    .gclk    (refill_clock)
  );

  always_ff @(posedge refill_clock) begin
    refill_line <= ram_rd_data[1][ENTRY_W-1:0];
  end

  assign refill_rd_data = {{(128 - ENTRY_W){1'b0}}, refill_line};

  // skid buffer
  // an entry takes its beat fields at issue and its line when the data arrives a cycle later
  // a line that finds the skid buffer empty and the output free goes straight to the output, and its entry is passed over
  assign line = read_bank ? ram_rd_data[1] : ram_rd_data[0];
  assign output_free = !fab_valid | fab_ready;
  assign output_load = output_free & (skid_ready | read_valid);
  assign bypass = output_free & read_valid & !skid_ready;
  assign skid_fill = read_valid & !bypass;
  assign skid_take = output_free & skid_ready;

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
    logic allocate;
    logic fill;
    logic beat_clock;
    logic line_clock;
    logic stored_sop;
    logic stored_eop;
    logic [3:0] stored_bytes;
    logic [DESC_W-1:0] stored_desc;
    logic [127:0] stored_data;

    assign allocate = issue && write_pointer == 2'(index);
    assign fill = skid_fill && fill_pointer == 2'(index);

    mmrx_clock_gate u_beat_gate (
      .clk     (gclk),
      .enable  (allocate),
      .scan_en (scan_en),
      .gclk    (beat_clock)
    );

    mmrx_clock_gate u_line_gate (
      .clk     (gclk),
      .enable  (fill),
      .scan_en (scan_en),
      .gclk    (line_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored_sop <= first;
      stored_eop <= last;
      stored_bytes <= last ? last_bytes : 4'd15;
      stored_desc <= desc;
    end

    always_ff @(posedge line_clock) begin
      stored_data <= line;
    end

    assign skid_sop[index] = stored_sop;
    assign skid_eop[index] = stored_eop;
    assign skid_bytes[index] = stored_bytes;
    assign skid_desc[index] = stored_desc;
    assign skid_data[index] = stored_data;
  end

  // skid buffer head
  assign head_sop = read_pointer[1] ? skid_sop[2] : read_pointer[0] ? skid_sop[1] : skid_sop[0];
  assign head_eop = read_pointer[1] ? skid_eop[2] : read_pointer[0] ? skid_eop[1] : skid_eop[0];
  assign head_bytes = read_pointer[1] ? skid_bytes[2] : read_pointer[0] ? skid_bytes[1] : skid_bytes[0];
  assign head_desc = read_pointer[1] ? skid_desc[2] : read_pointer[0] ? skid_desc[1] : skid_desc[0];
  assign head_data = !skid_ready ? line : read_pointer[1] ? skid_data[2] : read_pointer[0] ? skid_data[1] : skid_data[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
    end else begin
      if (issue) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (output_load) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      if (skid_fill && !skid_take) begin
        skid_count <= skid_count + 2'd1;
      end else if (skid_take && !skid_fill) begin
        skid_count <= skid_count - 2'd1;
      end
    end
  end

  // fabric outputs
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fab_valid <= 1'b0;
    end else begin
      fab_valid <= skid_ready | read_valid | (fab_valid & !fab_ready);
    end
  end

  mmrx_clock_gate u_output_gate (
    .clk     (gclk),
    .enable  (output_load | !rst_n),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      fab_sop <= 1'b0;
      fab_eop <= 1'b0;
      fab_bytes <= '0;
    end else begin
      fab_sop <= head_sop;
      fab_eop <= head_eop;
      fab_bytes <= head_bytes;
    end
  end

  always_ff @(posedge output_clock) begin
    fab_data <= head_data;
    fab_desc <= head_desc;
  end

endmodule
