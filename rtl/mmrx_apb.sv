module mmrx_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_clk_n,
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

  // The handshake flops of both halves are held in reset while either domain is in reset, so that
  // neither half can see a toggle that the other did not make.
  logic pclk_handshake_rst_n;
  logic clk_handshake_rst_n;

  assign pclk_handshake_rst_n = apb_rst_n & core_rst_pclk_n;
  assign clk_handshake_rst_n = core_rst_n & apb_rst_clk_n;

  // pclk half
  logic gpclk;
  logic pclk_enable;
  logic busy;
  logic request_toggle;
  logic ack_seen;
  logic start;
  logic complete;
  logic abort;
  logic ack_toggle;

  assign pclk_enable = !pclk_handshake_rst_n | apb_psel | busy | apb_pready;

  mmrx_clock_gate u_pclk_gate (
    .clk     (pclk),
    .enable  (pclk_enable),
    .scan_en (scan_en),
    .gclk    (gpclk)
  );

  // an access is sent only while the core is out of reset, and is ended with an error if the
  // core reset comes before its acknowledge
  assign start = apb_psel & apb_penable & !busy & !apb_pready & core_rst_pclk_n;
  assign complete = busy & core_rst_pclk_n & (ack_seen == request_toggle);
  assign abort = busy & !core_rst_pclk_n;

  always_ff @(posedge gpclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      busy <= start | (busy & !complete & !abort);
      apb_pready <= complete | abort;
      apb_pslverr <= abort | (complete & reg_error);
    end
  end

  always_ff @(posedge gpclk or negedge pclk_handshake_rst_n) begin
    if (!pclk_handshake_rst_n) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= !request_toggle;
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

  mmrx_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_handshake_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // clk half
  logic request_seen;
  logic waiting;

  mmrx_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_handshake_rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign reg_req = (request_seen ^ ack_toggle) & core_ready & !waiting;

  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
    if (!clk_handshake_rst_n) begin
      waiting <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      waiting <= reg_req | (waiting & !reg_done);
      if (waiting & reg_done) begin
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
