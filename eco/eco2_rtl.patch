diff -ruN a/rtl/mvr.sv b/rtl/mvr.sv
--- a/rtl/mvr.sv
+++ b/rtl/mvr.sv
@@ -84,6 +84,7 @@
   logic [7:0]  cfg_occ_threshold;
   logic [12:0] cfg_unreliable;
   logic [15:0] cfg_seed;
+  logic        cfg_temporal_off;
 
   // frame control
   logic boundary;
@@ -203,6 +204,7 @@
     .cfg_occ_threshold (cfg_occ_threshold),
     .cfg_unreliable    (cfg_unreliable),
     .cfg_seed          (cfg_seed),
+    .cfg_temporal_off  (cfg_temporal_off),
     .evt_frame_done    (frame_end),
     .frame_busy        (frame_busy),
     .evt_error         ({err_dropped, field_err_tuser, next_err_tuser, prev_err_tuser,
@@ -378,6 +380,7 @@
     .cfg_pen_update   (cfg_pen_update),
     .cfg_occ_penalty  (cfg_occ_penalty),
     .cfg_seed         (cfg_seed),
+    .cfg_temporal_off (cfg_temporal_off),
     .frame_open       (frame_open),
     .s_tdata          (field_tdata),
     .s_tvalid         (field_tvalid),
diff -ruN a/rtl/mvr_apb_regs.sv b/rtl/mvr_apb_regs.sv
--- a/rtl/mvr_apb_regs.sv
+++ b/rtl/mvr_apb_regs.sv
@@ -36,6 +36,7 @@
   output logic [7:0]  cfg_occ_threshold,
   output logic [12:0] cfg_unreliable,
   output logic [15:0] cfg_seed,
+  output logic        cfg_temporal_off,
   input  logic        evt_frame_done,
   input  logic        frame_busy,
   input  logic [6:0]  evt_error
@@ -54,9 +55,13 @@
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
   localparam logic [9:0] ADDR_FRAMES = 10'h00B;
+  localparam logic [9:0] ADDR_CONTROL = 10'h00C;
   localparam logic [31:0] ID_VALUE = 32'h4D56_5231;
 
+  // temporal_off came with release 2.1. It is the top field, so that the
+  // bits of release 2.0 keep their numbers.
   typedef struct packed {
+    logic        temporal_off;
     logic [7:0]  width;
     logic [7:0]  height;
     logic [7:0]  pen_zero;
@@ -70,6 +75,7 @@
   } config_t;
 
   localparam config_t CONFIG_RESET = '{
+    temporal_off: 1'b0,
     width: 8'd240,
     height: 8'd135,
     pen_zero: 8'd0,
@@ -107,6 +113,7 @@
   logic [15:0] occlusion_reg;
   logic [12:0] unreliable_reg;
   logic [15:0] seed_reg;
+  logic        control_reg;
   config_t     programmed;
   config_t     held;
   logic        write_size;
@@ -210,6 +217,9 @@
         read_value = {16'd0, frames_reg};
         refused = refused || pwrite;
       end
+      ADDR_CONTROL: begin
+        read_value = {31'd0, control_reg};
+      end
       default: begin
         refused = 1'b1;
       end
@@ -323,7 +333,17 @@
     end
   end
 
+  // CONTROL is a single bit, so it takes a load enable rather than a clock gate.
+  always_ff @(posedge pclk) begin
+    if (!presetn) begin
+      control_reg <= CONFIG_RESET.temporal_off;
+    end else if (write && !refused && (word == ADDR_CONTROL)) begin
+      control_reg <= pwdata[0];
+    end
+  end
+
   assign programmed = '{
+    temporal_off: control_reg,
     width: size_reg[7:0],
     height: size_reg[15:8],
     pen_zero: penalty_reg[7:0],
@@ -467,6 +487,7 @@
   assign cfg_occ_threshold = in_use.occ_threshold;
   assign cfg_unreliable = in_use.unreliable;
   assign cfg_seed = in_use.seed;
+  assign cfg_temporal_off = in_use.temporal_off;
 
   // clk side: state and events
 
diff -ruN a/rtl/mvr_candidates.sv b/rtl/mvr_candidates.sv
--- a/rtl/mvr_candidates.sv
+++ b/rtl/mvr_candidates.sv
@@ -27,6 +27,7 @@
   input  logic [7:0]                 cfg_pen_update,
   input  logic [7:0]                 cfg_occ_penalty,
   input  logic [15:0]                cfg_seed,
+  input  logic                       cfg_temporal_off,
 
   input  logic                       frame_open,
 
@@ -181,10 +182,15 @@
 
   logic [7:0] last_col;
   logic [7:0] last_row;
+  logic       temporal_on;
 
   assign last_col = cfg_width - 8'd1;
   assign last_row = cfg_height - 8'd1;
 
+  // The set in use changes only between frames, so every block of a frame
+  // sees the same setting.
+  assign temporal_on = !cfg_temporal_off;
+
   // memories
   logic        above_ce;
   logic        above_we;
@@ -487,7 +493,8 @@
   end
 
   // Slide one column at each block, shift in zeros for absent words, and
-  // fill from the read registers.
+  // fill from the read registers. With the previous field off, its rows keep
+  // the zeros of the slide.
   always_ff @(posedge clk) begin
     if (start) begin
       for (int memory = 0; memory < 3; memory++) begin
@@ -500,16 +507,20 @@
         if (win_read_above) begin
           window[ABOVE][CENTRE] <= unpack_word(above_read_q);
         end
-        window[ROW0][CENTRE] <= unpack_word(row0_read);
-        if (win_read_row1) begin
+        if (temporal_on) begin
+          window[ROW0][CENTRE] <= unpack_word(row0_read);
+        end
+        if (win_read_row1 && temporal_on) begin
           window[ROW1][CENTRE] <= unpack_word(row1_read);
         end
       end else begin
         if (win_read_above) begin
           window[ABOVE][RIGHT] <= unpack_word(above_read_q);
         end
-        window[ROW0][RIGHT] <= unpack_word(row0_read);
-        if (win_read_row1) begin
+        if (temporal_on) begin
+          window[ROW0][RIGHT] <= unpack_word(row0_read);
+        end
+        if (win_read_row1 && temporal_on) begin
           window[ROW1][RIGHT] <= unpack_word(row1_read);
         end
       end
@@ -527,8 +538,9 @@
     for (int memory = 0; memory < 3; memory++) begin
       field_we[memory] = port_word && (stream_memory == 2'(memory));
       field_ce[memory] = field_we[memory]
-                      || (read_issue && ((win_memory0 == 2'(memory))
-                                      || (win_read_row1 && (win_memory1 == 2'(memory)))));
+                      || (read_issue && temporal_on
+                          && ((win_memory0 == 2'(memory))
+                           || (win_read_row1 && (win_memory1 == 2'(memory)))));
       field_addr[memory] = field_we[memory] ? stream_col : read_addr;
     end
   end
