module mmrx_staging_rate_rules #(
  parameter integer ACTIVE = 8,
  parameter integer PACE = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_ready,
  input  logic [7:0]       rx_valid,
  input  logic [7:0]       rx_sop,
  input  logic [7:0]       rx_eop,
  input  logic [7:0]       rx_err,
  input  logic [15:0]      rx_bytes,
  input  logic [255:0]     rx_data,
  input  logic             tick,
  input  logic [7:0]       abandon_ticks,
  input  logic [7:0]       reclaim,
  input  logic [7:0]       kill_valid,
  input  logic [7:0]       kill_express,
  input  logic             ovf_wr_valid,
  input  logic [111:0]     ctx_cur_seg,
  input  logic [6:0]       free_head
);

  logic [7:0] overrun;
  logic [7:0] lost_at_start;
  logic [7:0] lost_at_drop;

  mmrx_staging_rate u_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_ready    (core_ready),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_err        (rx_err),
    .rx_bytes      (rx_bytes),
    .rx_data       (rx_data),
    .tick          (tick),
    .abandon_ticks (abandon_ticks),
    .reclaim       (reclaim),
    .kill_valid    (kill_valid),
    .kill_express  (kill_express),
    .ovf_wr_valid  (ovf_wr_valid),
    .ctx_cur_seg   (ctx_cur_seg),
    .free_head     (free_head),
    .overrun       (overrun),
    .lost_at_start (lost_at_start),
    .lost_at_drop  (lost_at_drop)
  );

  // the reset is applied in the first cycle only
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  initial begin
    assume (!rst_n);
  end

  always @* begin
    if (started) begin
      assume (rst_n);
    end
  end

  // the initialization pass ends once
  logic ready_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= core_ready;
    end
  end

  // link contract
  logic [7:0]  valid_last;
  logic [7:0]  packet_open;
  logic [31:0] gap_left;
  integer link;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_last <= 8'd0;
      packet_open <= 8'd0;
      gap_left <= 32'd0;
    end else begin
      for (link = 0; link < 8; link = link + 1) begin
        valid_last[link] <= rx_valid[link];
        if (rx_valid[link] && rx_eop[link]) begin
          packet_open[link] <= 1'b0;
          gap_left[4 * link +: 4] <= 4'd8;
        end else begin
          if (rx_valid[link] && rx_sop[link]) begin
            packet_open[link] <= 1'b1;
          end
          if (gap_left[4 * link +: 4] != 4'd0) begin
            gap_left[4 * link +: 4] <= gap_left[4 * link +: 4] - 4'd1;
          end
        end
      end
    end
  end

  always @* begin
    if (ready_last) begin
      assume (core_ready);
    end
  end

  genvar index;

  for (index = 0; index < 8; index = index + 1) begin : g_contract
    always @* begin
      if (index >= ACTIVE) begin
        assume (!rx_valid[index]);
      end
      if (PACE > 1) begin
        assume (!(rx_valid[index] && valid_last[index]));
      end
      assume (!(rx_valid[index] && (gap_left[4 * index +: 4] != 4'd0)));
      if (packet_open[index]) begin
        assume (!(rx_valid[index] && rx_sop[index]));
      end else begin
        assume (!(rx_valid[index] && !rx_sop[index]));
      end
    end
  end

  // no line is lost
  always @* begin
    if (rst_n) begin
      assert (overrun == 8'd0);
      assert (lost_at_start == 8'd0);
      assert (lost_at_drop == 8'd0);
    end
  end

endmodule
