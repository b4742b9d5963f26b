module mmrx_staging_receiver_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_eop,
  input  logic        rx_err,
  input  logic [1:0]  rx_bytes,
  input  logic [31:0] rx_data,
  input  logic        tick,
  input  logic [7:0]  abandon_ticks,
  input  logic        reclaim
);

  logic [12:0] broken;
  logic       late_end;
  logic       end_first;
  logic [2:0] length_broken;
  logic [3:0] rx_state;

  mmrx_staging_receiver u_check (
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
    .broken        (broken),
    .late_end      (late_end),
    .end_first     (end_first),
    .length_broken (length_broken),
    .rx_state      (rx_state)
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

  always @* begin
    if (ready_last) begin
      assume (core_ready);
    end
  end

  // link contract
  logic       valid_last;
  logic       packet_open;
  logic [3:0] gap_left;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_last <= 1'b0;
      packet_open <= 1'b0;
      gap_left <= 4'd0;
    end else begin
      valid_last <= rx_valid;
      if (rx_valid && rx_eop) begin
        packet_open <= 1'b0;
        gap_left <= 4'd8;
      end else begin
        if (rx_valid && rx_sop) begin
          packet_open <= 1'b1;
        end
        if (gap_left != 4'd0) begin
          gap_left <= gap_left - 4'd1;
        end
      end
    end
  end

  always @* begin
    assume (!(rx_valid && valid_last));
    assume (!(rx_valid && (gap_left != 4'd0)));
    if (packet_open) begin
      assume (!(rx_valid && rx_sop));
    end else begin
      assume (!(rx_valid && !rx_sop));
    end
  end

  // the end event ahead of a drop raised with it, and the late end, which the receiver no longer makes
  always @* begin
    if (rst_n) begin
`ifdef END_FIRST
      cover (end_first);
`else
      cover (late_end);
`endif
    end
  end

  // every rule holds in every cycle
  always @* begin
    if (rst_n) begin
`ifdef LENGTH
      // rules 0 to 9 are proved by the rule tasks, and the receiver's port and queue state follow
      // the link contract
      assume (broken[9:0] == 10'd0);
      assert (!broken[10]);
      assert (length_broken == 3'd0);
      if (!ready_last) begin
        assert (rx_state == 4'd0);
      end
      if (ready_last) begin
        assert (!rx_state[3] || packet_open || (rx_state[2] && rx_state[0]));
        assert (!rx_state[2] || valid_last);
        assert (!(rx_state[2] && rx_state[1] && !rx_state[0]) || packet_open);
      end
`else
      assert (!broken[0]);
      assert (!broken[1]);
      assert (!broken[2]);
      assert (!broken[3]);
      assert (!broken[4]);
      assert (!broken[5]);
      assert (!broken[6]);
      assert (!broken[7]);
      assert (!broken[8]);
      assert (!broken[9]);
      assert (!broken[11]);
      assert (!broken[12]);
`endif
    end
  end

endmodule
