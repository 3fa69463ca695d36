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
@@ -382,10 +383,16 @@
 
   // The synchronized request is the acknowledge. The data stay held until
   // the clk side has seen it fall, which is well after the capture below.
-  mvr_sync u_status_req_sync (
-    .clk (pclk),
-    .d   (status_req),
-    .q   (status_req_sync)
+  // While presetn holds the capture off, the synchronized request may rise
+  // but not fall, so a snapshot that arrives then, or that arrived in the
+  // cycle before the assertion, waits for the release and is captured at its
+  // first edge, and the clk side sends nothing new meanwhile: its events
+  // gather until that snapshot's handshake ends.
+  mvr_sync_hold u_status_req_sync (
+    .clk  (pclk),
+    .hold (!presetn),
+    .d    (status_req),
+    .q    (status_req_sync)
   );
 
   assign status_capture = status_req_sync && !status_req_seen;
@@ -512,8 +519,12 @@
     end
   end
 
+  // The snapshot clears on rst_n, so that a request held high through a
+  // presetn from power-up delivers a cleared snapshot.
   always_ff @(posedge clk) begin
-    if (status_send) begin
+    if (!rst_n) begin
+      status_held <= '0;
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
