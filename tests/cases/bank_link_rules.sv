module mmrx_bank_link_rules #(
  parameter integer LIMIT = 48,
  parameter integer REACH = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic        word_express,
  input  logic [2:0]  word_count,
  input  logic [31:0] word_data,
  input  logic        ev_valid,
  input  logic        ev_express,
  input  logic [1:0]  ev_kind,
  input  logic        kill_valid,
  input  logic        kill_express,
  input  logic        grant
);

  logic [12:0] broken;
  logic       live;
  logic       bank;

  mmrx_bank_link u_link (
    .clk          (clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .word_express (word_express),
    .word_count   (word_count),
    .word_data    (word_data),
    .ev_valid     (ev_valid),
    .ev_express   (ev_express),
    .ev_kind      (ev_kind),
    .kill_valid   (kill_valid),
    .kill_express (kill_express),
    .grant        (grant),
    .broken       (broken),
    .live         (live),
    .bank         (bank)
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

  // the receiver keeps its rules, and the write path grants only a live request
  always @* begin
    if (rst_n) begin
      assume (broken == 13'd0);
    end else begin
      assume (!word_valid);
      assume (!ev_valid);
    end
    if (grant) begin
      assume (live);
    end
  end

  // Bank 1 grants of this link leak out of a bucket at one unit a cycle and fill it by 16 units each.
  // A bucket that stays at or under LIMIT allows at most (W + LIMIT) / 16 grants in any W cycles.
  wire bank1_grant = grant && bank;
  reg [7:0] level = 8'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      level <= 8'd0;
    end else begin
      level <= ((level == 8'd0) ? 8'd0 : level - 8'd1) + (bank1_grant ? 8'd16 : 8'd0);
    end
  end

  always @* begin
    if (rst_n) begin
      if (REACH) begin
        cover (level > 8'(LIMIT));
      end else begin
        assert (level <= 8'(LIMIT));
      end
    end
  end

endmodule
