module mmrx_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_ready,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Each half is cleared only by the reset of its own domain and sees the other domain's reset through
  // a synchronizer, so that every flop of a half that is not in reset takes it at the same edge. An
  // asynchronous clear read by flops out of reset could run an access twice or end one both ways.

  // pclk half
  logic gpclk;
  logic pclk_enable;
  logic busy;
  logic acked;
  logic request_toggle;
  logic ack_seen;
  logic core_up;
  logic core_armed;
  logic handshake_idle;
  logic start;
  logic complete;
  logic abort;
  logic ack_toggle;
  logic apb_up;

  mmrx_sync u_core_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_pclk_n),
    .q     (core_up)
  );

  mmrx_sync u_armed_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (apb_up),
    .q     (core_armed)
  );

  mmrx_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  assign pclk_enable = !apb_rst_n | apb_psel | busy | apb_pready;

  mmrx_clock_gate u_pclk_gate (
    .clk     (pclk),
    .enable  (pclk_enable),
    .scan_en (scan_en),
    .gclk    (gpclk)
  );

  // An access is sent only while the core is up and its half has taken the toggles as they stand. An
  // acknowledge is acted on a cycle after it is seen, so that a core reset seen at the same edge ends
  // the access with an error instead.
  assign handshake_idle = ack_seen == request_toggle;
  assign start = apb_psel & apb_penable & !busy & !apb_pready & core_up & core_armed & handshake_idle;
  assign complete = acked & core_up;
  assign abort = busy & !core_up;

  always_ff @(posedge gpclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      acked <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      busy <= start | (busy & !complete & !abort);
      acked <= busy & !acked & core_up & handshake_idle;
      apb_pready <= complete | abort;
      apb_pslverr <= abort | (complete & reg_error);
      if (start) begin
        request_toggle <= !request_toggle;
      end
    end
  end

  // held for the core until the access ends
  logic hold_clk;

  mmrx_clock_gate u_hold_gate (
    .clk     (gpclk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    reg_write <= apb_pwrite;
    reg_addr <= apb_paddr;
    reg_wdata <= apb_pwdata;
  end

  // read data of the core, stable since before its acknowledge toggled
  logic read_clk;

  mmrx_clock_gate u_read_gate (
    .clk     (gpclk),
    .enable  (complete | abort),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= abort ? 32'd0 : reg_rdata;
  end

  // clk half
  logic request_seen;
  logic request_sent;
  logic waiting;

  mmrx_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  mmrx_sync u_up_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (core_up),
    .q     (apb_up)
  );

  assign reg_req = request_sent & apb_up;

  // While the pclk half is down, or has not yet seen the core up, its toggle counts as answered, so
  // that no access is run twice. The initialization after a core reset outlasts the pclk half's view
  // of that reset, so a request that it leaves behind is taken as answered before the core is ready.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_sent <= 1'b0;
      waiting <= 1'b0;
      ack_toggle <= 1'b0;
    end else if (!apb_up) begin
      request_sent <= 1'b0;
      waiting <= 1'b0;
      ack_toggle <= request_seen;
    end else begin
      request_sent <= (request_seen ^ ack_toggle) & core_ready & !waiting & !request_sent;
      waiting <= request_sent | (waiting & !reg_done);
      if (waiting & reg_done) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
