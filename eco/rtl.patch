diff --git a/rtl/mmrx.sv b/rtl/mmrx.sv
index 7902d1b..35fa2f7 100644
--- a/rtl/mmrx.sv
+++ b/rtl/mmrx.sv
@@ -87,7 +87,6 @@ module mmrx
   logic core_rst_n;
   logic apb_rst_n;
   logic core_rst_pclk_n;
-  logic apb_rst_clk_n;
 
   mmrx_reset_sync u_core_reset (
     .clk       (clk),
@@ -110,12 +109,6 @@ module mmrx
     .rst_out_n (core_rst_pclk_n)
   );
 
-  mmrx_reset_sync u_apb_reset_clk (
-    .clk       (clk),
-    .rst_in_n  (presetn),
-    .test_mode (test_mode),
-    .rst_out_n (apb_rst_clk_n)
-  );
 
   // link ports as arrays
   logic [LINKS-1:0]       link_valid;
@@ -538,7 +531,6 @@ module mmrx
     .core_rst_pclk_n (core_rst_pclk_n),
     .clk             (clk),
     .core_rst_n      (core_rst_n),
-    .apb_rst_clk_n   (apb_rst_clk_n),
     .core_ready      (core_ready),
     .scan_en         (scan_en),
     .apb_psel        (apb_psel),
diff --git a/rtl/mmrx_apb.sv b/rtl/mmrx_apb.sv
index cc5a1c8..a00928e 100644
--- a/rtl/mmrx_apb.sv
+++ b/rtl/mmrx_apb.sv
@@ -4,7 +4,6 @@ module mmrx_apb (
   input  logic        core_rst_pclk_n,
   input  logic        clk,
   input  logic        core_rst_n,
-  input  logic        apb_rst_clk_n,
   input  logic        core_ready,
   input  logic        scan_en,
 
@@ -26,26 +25,48 @@ module mmrx_apb (
   input  logic        reg_error
 );
 
-  // The handshake flops of both halves are held in reset while either domain is in reset, so that
-  // neither half can see a toggle that the other did not make.
-  logic pclk_handshake_rst_n;
-  logic clk_handshake_rst_n;
-
-  assign pclk_handshake_rst_n = apb_rst_n & core_rst_pclk_n;
-  assign clk_handshake_rst_n = core_rst_n & apb_rst_clk_n;
+  // Each half is cleared only by the reset of its own domain and sees the other domain's reset through
+  // a synchronizer, so that every flop of a half that is not in reset takes it at the same edge. An
+  // asynchronous clear read by flops out of reset could run an access twice or end one both ways.
 
   // pclk half
   logic gpclk;
   logic pclk_enable;
   logic busy;
+  logic acked;
   logic request_toggle;
   logic ack_seen;
+  logic core_up;
+  logic core_armed;
+  logic handshake_idle;
   logic start;
   logic complete;
   logic abort;
   logic ack_toggle;
+  logic apb_up;
+
+  mmrx_sync u_core_sync (
+    .clk   (pclk),
+    .rst_n (apb_rst_n),
+    .d     (core_rst_pclk_n),
+    .q     (core_up)
+  );
 
-  assign pclk_enable = !pclk_handshake_rst_n | apb_psel | busy | apb_pready;
+  mmrx_sync u_armed_sync (
+    .clk   (pclk),
+    .rst_n (apb_rst_n),
+    .d     (apb_up),
+    .q     (core_armed)
+  );
+
+  mmrx_sync u_ack_sync (
+    .clk   (pclk),
+    .rst_n (apb_rst_n),
+    .d     (ack_toggle),
+    .q     (ack_seen)
+  );
+
+  assign pclk_enable = !apb_rst_n | apb_psel | busy | apb_pready;
 
   mmrx_clock_gate u_pclk_gate (
     .clk     (pclk),
@@ -54,29 +75,29 @@ module mmrx_apb (
     .gclk    (gpclk)
   );
 
-  // an access is sent only while the core is out of reset, and is ended with an error if the
-  // core reset comes before its acknowledge
-  assign start = apb_psel & apb_penable & !busy & !apb_pready & core_rst_pclk_n;
-  assign complete = busy & core_rst_pclk_n & (ack_seen == request_toggle);
-  assign abort = busy & !core_rst_pclk_n;
+  // An access is sent only while the core is up and its half has taken the toggles as they stand. An
+  // acknowledge is acted on a cycle after it is seen, so that a core reset seen at the same edge ends
+  // the access with an error instead.
+  assign handshake_idle = ack_seen == request_toggle;
+  assign start = apb_psel & apb_penable & !busy & !apb_pready & core_up & core_armed & handshake_idle;
+  assign complete = acked & core_up;
+  assign abort = busy & !core_up;
 
   always_ff @(posedge gpclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       busy <= 1'b0;
+      acked <= 1'b0;
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
+      request_toggle <= 1'b0;
     end else begin
       busy <= start | (busy & !complete & !abort);
+      acked <= busy & !acked & core_up & handshake_idle;
       apb_pready <= complete | abort;
       apb_pslverr <= abort | (complete & reg_error);
-    end
-  end
-
-  always_ff @(posedge gpclk or negedge pclk_handshake_rst_n) begin
-    if (!pclk_handshake_rst_n) begin
-      request_toggle <= 1'b0;
-    end else if (start) begin
-      request_toggle <= !request_toggle;
+      if (start) begin
+        request_toggle <= !request_toggle;
+      end
     end
   end
 
@@ -110,32 +131,42 @@ module mmrx_apb (
     apb_prdata <= abort ? 32'd0 : reg_rdata;
   end
 
-  mmrx_sync u_ack_sync (
-    .clk   (pclk),
-    .rst_n (pclk_handshake_rst_n),
-    .d     (ack_toggle),
-    .q     (ack_seen)
-  );
-
   // clk half
   logic request_seen;
+  logic request_sent;
   logic waiting;
 
   mmrx_sync u_request_sync (
     .clk   (clk),
-    .rst_n (clk_handshake_rst_n),
+    .rst_n (core_rst_n),
     .d     (request_toggle),
     .q     (request_seen)
   );
 
-  assign reg_req = (request_seen ^ ack_toggle) & core_ready & !waiting;
+  mmrx_sync u_up_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (core_up),
+    .q     (apb_up)
+  );
+
+  assign reg_req = request_sent & apb_up;
 
-  always_ff @(posedge clk or negedge clk_handshake_rst_n) begin
-    if (!clk_handshake_rst_n) begin
+  // While the pclk half is down, or has not yet seen the core up, its toggle counts as answered, so
+  // that no access is run twice. The initialization after a core reset outlasts the pclk half's view
+  // of that reset, so a request that it leaves behind is taken as answered before the core is ready.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      request_sent <= 1'b0;
       waiting <= 1'b0;
       ack_toggle <= 1'b0;
+    end else if (!apb_up) begin
+      request_sent <= 1'b0;
+      waiting <= 1'b0;
+      ack_toggle <= request_seen;
     end else begin
-      waiting <= reg_req | (waiting & !reg_done);
+      request_sent <= (request_seen ^ ack_toggle) & core_ready & !waiting & !request_sent;
+      waiting <= request_sent | (waiting & !reg_done);
       if (waiting & reg_done) begin
         ack_toggle <= !ack_toggle;
       end
diff --git a/rtl/mmrx_regs.sv b/rtl/mmrx_regs.sv
index f24241e..d420fc1 100644
--- a/rtl/mmrx_regs.sv
+++ b/rtl/mmrx_regs.sv
@@ -39,7 +39,7 @@ module mmrx_regs
   localparam logic [31:0] ID_VALUE = 32'h6D6D_7278;
   localparam logic [31:0] TICK_DEFAULT = 32'd14096386;
   localparam logic [7:0] ABANDON_DEFAULT = 8'd64;
-  localparam logic [6:0] RECLAIM_DEFAULT = 7'd24;
+  localparam logic [6:0] RECLAIM_DEFAULT = 7'd10;
 
   // register addresses (word index)
   localparam logic [9:0] ADDR_ID = 10'h000;
diff --git a/rtl/mmrx_stage.sv b/rtl/mmrx_stage.sv
index 3fecbe5..b7325eb 100644
--- a/rtl/mmrx_stage.sv
+++ b/rtl/mmrx_stage.sv
@@ -390,8 +390,9 @@ module mmrx_stage
     end
   end
 
-  // the write path bounds the wait so that a last line always leaves before the next start
-  assert property (@(posedge clk) disable iff (!rst_n) !(((start_now & (flush | parked)) != 2'b00) === 1'b1))
+  // the write path bounds the wait so that a last line always leaves before the next start, unless a
+  // kill of the same cycle discards that line
+  assert property (@(posedge clk) disable iff (!rst_n) !(((start_now & ~kill_now & (flush | parked)) != 2'b00) === 1'b1))
     else $error("mmrx_stage: start while the last line of the previous frame waits");
 
   // class of the mPacket that the words come from
