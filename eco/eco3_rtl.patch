diff -ruN a/rtl/mvr_apb_regs.sv b/rtl/mvr_apb_regs.sv
--- a/rtl/mvr_apb_regs.sv
+++ b/rtl/mvr_apb_regs.sv
@@ -5,7 +5,8 @@
 // by taking the held set whole into the set in use. Status goes the other
 // way: the clk side keeps sending snapshots of its state and events, each by
 // a four-phase handshake over held data, so only the request and acknowledge
-// levels pass through synchronizers.
+// levels pass through synchronizers. A snapshot counts as delivered only once
+// the pclk side has captured it, presetn or not.
 module mvr_apb_regs (
   // APB side
   input  logic        pclk,
@@ -134,6 +135,7 @@
   logic        status_req_sync;
   logic        status_req_seen;
   logic        status_capture;
+  logic        status_live;
 
   // clk registers
   logic        config_req_sync;
@@ -382,19 +384,29 @@
 
   // The synchronized request is the acknowledge. The data stay held until
   // the clk side has seen it fall, which is well after the capture below.
-  mvr_sync u_status_req_sync (
-    .clk (pclk),
-    .d   (status_req),
-    .q   (status_req_sync)
+  // While presetn holds the capture off, the synchronized request may rise
+  // but not fall. A snapshot that arrives then, or that arrived in the cycle
+  // before the assertion, waits for the release and is captured at its first
+  // edge, and the clk side sends nothing new meanwhile, so its events gather
+  // for the next one.
+  mvr_sync_hold u_status_req_sync (
+    .clk  (pclk),
+    .hold (!presetn),
+    .d    (status_req),
+    .q    (status_req_sync)
   );
 
   assign status_capture = status_req_sync && !status_req_seen;
   assign error_clear = (write && !refused && (word == ADDR_ERROR)) ? pwdata[6:0] : 7'd0;
   assign irq_clear = (write && !refused && (word == ADDR_IRQ_STATUS)) ? pwdata[2:0] : 3'd0;
 
+  // The first capture after presetn sets events only. Its state may come
+  // from a request held since power-up, and STATUS and FRAMES stay 0 until
+  // the next snapshot lands.
   always_ff @(posedge pclk) begin
     if (!presetn) begin
       status_req_seen <= 1'b0;
+      status_live <= 1'b0;
       status_reg <= '0;
       frames_reg <= '0;
       error_reg <= '0;
@@ -403,7 +415,8 @@
       irq <= 1'b0;
     end else begin
       status_req_seen <= status_req_sync;
-      if (status_capture) begin
+      status_live <= 1'b1;
+      if (status_capture && status_live) begin
         status_reg <= {status_held.busy, status_held.set};
         frames_reg <= status_held.frames;
       end
@@ -512,8 +525,15 @@
     end
   end
 
+  // The events of the snapshot clear on rst_n, so that a request held high
+  // through presetn from power-up delivers none. Its state stays, because a
+  // snapshot in flight at an rst_n assertion must still land as it was sent.
   always_ff @(posedge clk) begin
-    if (status_send) begin
+    if (!rst_n) begin
+      status_held.error <= '0;
+      status_held.taken <= 1'b0;
+      status_held.done <= 1'b0;
+    end else if (status_send) begin
       status_held.busy <= frame_busy;
       status_held.set <= set_next;
       status_held.frames <= frames_next;
diff -ruN a/rtl/mvr_sync.sv b/rtl/mvr_sync.sv
--- a/rtl/mvr_sync.sv
+++ b/rtl/mvr_sync.sv
@@ -20,3 +20,25 @@
   assign q = sync_q;
 
 endmodule
+
+// Two-flop synchronizer whose output can rise but not fall while hold is
+// high. The hold acts on the second stage only, so nothing stands in front
+// of the first.
+module mvr_sync_hold (
+  input  logic clk,
+  input  logic hold,
+  input  logic d,
+  output logic q
+);
+
+  logic meta_q;
+  logic sync_q;
+
+  always_ff @(posedge clk) begin
+    meta_q <= d;
+    sync_q <= meta_q || (hold && sync_q);
+  end
+
+  assign q = sync_q;
+
+endmodule
