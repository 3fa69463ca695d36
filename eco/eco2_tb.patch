diff -ruN a/tb/models/fakeram7_256x32.v b/tb/models/fakeram7_256x32.v
--- a/tb/models/fakeram7_256x32.v
+++ b/tb/models/fakeram7_256x32.v
@@ -1,4 +1,12 @@
 // Simulation model of the fakeram7_256x32 macro: a write replaces the word
+
+// Accesses of each instance, by its path, for benches that check which
+// memories a frame uses
+package fakeram7_256x32_access;
+  longint unsigned reads [string];
+  longint unsigned writes [string];
+endpackage
+
 module fakeram7_256x32 (
   rd_out,
   addr_in,
@@ -33,4 +41,17 @@
     end
   end
 
+  // access counts
+  string path;
+
+  initial
+    path = $sformatf("%m");
+
+  always @(posedge clk) begin
+    if (ce_in === 1'b1 && we_in === 1'b0)
+      fakeram7_256x32_access::reads[path] += 1;
+    if (ce_in === 1'b1 && we_in === 1'b1)
+      fakeram7_256x32_access::writes[path] += 1;
+  end
+
 endmodule
diff -ruN a/tb/mvr_model.sv b/tb/mvr_model.sv
--- a/tb/mvr_model.sv
+++ b/tb/mvr_model.sv
@@ -13,6 +13,7 @@
     bit [7:0] occ_threshold;
     bit [12:0] unreliable;
     bit [15:0] seed;
+    bit temporal_off;
   } set_t;
 
   // register reset values
@@ -21,6 +22,7 @@
   localparam bit [31:0] OCCLUSION_RESET = 32'h0000_1020;
   localparam bit [31:0] UNRELIABLE_RESET = 32'h0000_1000;
   localparam bit [31:0] SEED_RESET = 32'h0000_ACE1;
+  localparam bit [31:0] CONTROL_RESET = 32'h0000_0000;
 
   localparam int VX_LIMIT = 196;
   localparam int VY_LIMIT = 104;
@@ -59,6 +61,7 @@
     set.occ_threshold = occlusion[15:8];
     set.unreliable = unreliable[12:0];
     set.seed = seed[15:0];
+    set.temporal_off = CONTROL_RESET[0];
     return set;
   endfunction
 
@@ -407,6 +410,11 @@
         BASE_T11: begin nx = x + 1; ny = y + 1; current = 1'b0; end
         default: return 1'b0;
       endcase
+
+      // CONTROL.temporal_off drops the whole previous field
+      if (!current && set.temporal_off)
+        return 1'b0;
+
       if (nx < 0 || nx >= w || ny < 0 || ny >= h)
         return 1'b0;
       word = current ? words[ny * w + nx] : field[ny * w + nx];
diff -ruN a/tb/mvr_tb.sv b/tb/mvr_tb.sv
--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -18,6 +18,7 @@
   localparam bit [11:0] ADDR_IRQ_STATUS = 12'h024;
   localparam bit [11:0] ADDR_IRQ_ENABLE = 12'h028;
   localparam bit [11:0] ADDR_FRAMES = 12'h02C;
+  localparam bit [11:0] ADDR_CONTROL = 12'h030;
   localparam bit [31:0] ID_VALUE = 32'h4D56_5231;
 
   // ERROR bits
@@ -240,11 +241,17 @@
   longint row_end [MAX_FRAMES][4];
   longint row_first [MAX_FRAMES][4];
 
+  // last output word of each frame
+  longint last_word_cycle [MAX_FRAMES];
+  realtime last_word_time [MAX_FRAMES];
+
   // picture content
   localparam int CONTENT_TEXTURE = 0;
   localparam int CONTENT_NOISE = 1;
   localparam int CONTENT_BINARY = 2;
   localparam int CONTENT_FLAT = 3;
+  localparam int CONTENT_PAN = 4;
+  localparam int CONTENT_PAN_EDGE = 5;
 
   function automatic int hash(int a, int b, int salt);
     bit [31:0] h;
@@ -281,6 +288,21 @@
     return ((px >>> 6) + salt) % 3 * 3 - 3;
   endfunction
 
+  // Motion of a pan frame in whole samples, the same over the picture. Its
+  // vector is four times this, large enough that the zero and spatial
+  // candidates stay far from it.
+  function automatic int pan_dx(int salt);
+    int size;
+    size = 10 + hash(salt, 1, 11) % 8;
+    return (hash(salt, 2, 11) % 2 == 0) ? size : -size;
+  endfunction
+
+  function automatic int pan_dy(int salt);
+    int size;
+    size = 4 + hash(salt, 3, 11) % 5;
+    return (hash(salt, 4, 11) % 2 == 0) ? size : -size;
+  endfunction
+
   function automatic int luma_pixel(int kind, int reference, int px, int py, int salt);
     int shift;
     case (kind)
@@ -323,6 +345,33 @@
                      below(RNG_DATA, 8192));
   endfunction
 
+  // Previous-field word of pan frame k: the frame's own motion, so that its
+  // temporal candidates match exactly, and a class on about a quarter of the
+  // words, so that the occlusion penalty depends on the base being present
+  function automatic bit [31:0] pan_word(int k, int index);
+    int salt;
+    int mark;
+    salt = k * 5 + seed;
+    mark = hash(index, k, seed + 13);
+    return make_word(4 * pan_dx(salt), 4 * pan_dy(salt), (mark < 64) ? 1 + mark % 3 : 0,
+                     hash(index, k, seed + 17) * 32);
+  endfunction
+
+  // Previous-field word of a pan frame whose field holds its motion in the
+  // last column only. The other columns point the other way, so that the
+  // first blocks of a row find no temporal candidate that fits, and their
+  // words depend on the penalties, the seed and the threshold whatever
+  // temporal_off is.
+  function automatic bit [31:0] pan_edge_word(int k, int index);
+    int salt;
+    int w;
+    salt = k * 5 + seed;
+    w = int'(frames[k].set.width);
+    if (index % w == w - 1)
+      return pan_word(k, index);
+    return make_word(-4 * pan_dx(salt), -4 * pan_dy(salt), 0, 0);
+  endfunction
+
   // Frame k, with luma for its first rows only when rows is 0 or more. The
   // sources then send those rows and the field rows that they read.
   int plan_rows [MAX_FRAMES];
@@ -362,6 +411,42 @@
     return k;
   endfunction
 
+  // Pan frame k over a frame planned flat: its luma, for the rows that the
+  // sources send, and its previous field. The pixel loop has a bound that
+  // is not constant, so that the compiled bench holds one copy of texture
+  // and not one for each pixel.
+  function automatic void make_pan(int k);
+    frame f;
+    int salt;
+    int dx;
+    int dy;
+    int rows;
+    int beat;
+    int px;
+    int py;
+    int pixels;
+    f = frames[k];
+    salt = k * 5 + seed;
+    dx = pan_dx(salt);
+    dy = pan_dy(salt);
+    rows = (plan_rows[k] >= 0) ? plan_rows[k] : int'(f.set.height);
+    pixels = 8;
+    for (int y = 0; y < rows; y++)
+      for (int s = 0; s < f.strips(); s++)
+        for (int r = 0; r < 64; r++) begin
+          beat = (y * f.strips() + s) * 64 + r;
+          py = 8 * y - 28 + r;
+          for (int i = 0; i < pixels; i++) begin
+            px = 8 * (s - 7) + i;
+            f.prev[beat][8 * i +: 8] = 8'(texture(px + dx, py + dy, salt));
+            f.next[beat][8 * i +: 8] = 8'(texture(px - dx, py - dy, salt));
+          end
+        end
+    foreach (f.field[i])
+      f.field[i] = pan_word(k, i);
+    content_kind[k] = CONTENT_PAN;
+  endfunction
+
   //--------------------------------------------------------------------
   // Sources
   //--------------------------------------------------------------------
@@ -634,6 +719,8 @@
   set_t held_set;
   bit commit_outstanding = 1'b0;
   bit commit_uncertain = 1'b0;
+  bit commit_writing = 1'b0;
+  realtime commit_write_start = 0.0;
   realtime commit_done_time = 0.0;
   realtime last_take_time = -1.0e9;
   int sets_taken = 0;
@@ -671,6 +758,8 @@
     event_times.push_back($realtime);
   endfunction
 
+  set_t opened_set [MAX_FRAMES];
+
   // expected words of frame k with the set it was opened with
   function automatic void resolve_frame(int k, set_t set);
     frame f;
@@ -678,6 +767,7 @@
     int w;
     int rows;
     f = frames[k];
+    opened_set[k] = set;
     if (!same_size(set, f.set)) begin
       if (!foreign_allowed)
         fail($sformatf("frame %0d opened with a set of size %0dx%0d, planned %0dx%0d", k,
@@ -722,15 +812,109 @@
             word = f.words[y * w + x];
             follower.field[y * next_w + x] = word;
           end
+
+      // a pan frame keeps its own field
+      if (content_kind[k + 1] == CONTENT_PAN)
+        foreach (follower.field[i])
+          follower.field[i] = pan_word(k + 1, i);
+      if (content_kind[k + 1] == CONTENT_PAN_EDGE)
+        foreach (follower.field[i])
+          follower.field[i] = pan_edge_word(k + 1, i);
       push_field(k + 1);
     end
   endfunction
 
+  // Accesses of the previous-field memories (u_field0 to u_field2) and of
+  // the row-above memory (u_above), counted at the macro models, from the
+  // opening of a frame to its last word
+  longint unsigned field_reads_open [MAX_FRAMES];
+  longint unsigned field_writes_open [MAX_FRAMES];
+  longint unsigned above_reads_open [MAX_FRAMES];
+  longint unsigned field_reads_frame [MAX_FRAMES];
+  longint unsigned field_writes_frame [MAX_FRAMES];
+  longint unsigned above_reads_frame [MAX_FRAMES];
+  longint unsigned field_reads_on = 0;
+  longint unsigned above_reads_on = 0;
+  longint unsigned above_reads_off = 0;
+  int frames_on = 0;
+  int frames_off = 0;
+
+  function automatic bit has_text(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic longint unsigned macro_reads(string part);
+    longint unsigned total;
+    total = 0;
+    foreach (fakeram7_256x32_access::reads[path])
+      if (has_text(path, part))
+        total += fakeram7_256x32_access::reads[path];
+    return total;
+  endfunction
+
+  function automatic longint unsigned macro_writes(string part);
+    longint unsigned total;
+    total = 0;
+    foreach (fakeram7_256x32_access::writes[path])
+      if (has_text(path, part))
+        total += fakeram7_256x32_access::writes[path];
+    return total;
+  endfunction
+
+  // macros written so far whose path holds the part
+  function automatic int macros_written(string part);
+    int count;
+    count = 0;
+    foreach (fakeram7_256x32_access::writes[path])
+      if (has_text(path, part))
+        count++;
+    return count;
+  endfunction
+
+  // A frame with temporal_off reads no previous-field word, and still
+  // writes each word of its field stream into the memories.
+  function automatic void judge_field_access(int k);
+    longint unsigned field;
+    longint unsigned above;
+    longint unsigned written;
+    field = macro_reads("u_field") - field_reads_open[k];
+    written = macro_writes("u_field") - field_writes_open[k];
+    above = macro_reads("u_above") - above_reads_open[k];
+    field_reads_frame[k] = field;
+    field_writes_frame[k] = written;
+    above_reads_frame[k] = above;
+    if (frames[k].set.temporal_off) begin
+      frames_off++;
+      above_reads_off += above;
+      if (field != 0)
+        fail($sformatf("frame %0d read the previous-field memories %0d times with temporal_off set", k, field));
+      if (written < longint'(frames[k].field_words()))
+        fail($sformatf("frame %0d wrote %0d of its %0d field words with temporal_off set", k, written,
+                       frames[k].field_words()));
+    end else begin
+      frames_on++;
+      field_reads_on += field;
+      above_reads_on += above;
+    end
+  endfunction
+
+  function automatic void report_field_access();
+    $display("previous-field reads %0d in %0d frames with temporal_off 0, and none in %0d frames with it set",
+             field_reads_on, frames_on, frames_off);
+    $display("row-above reads %0d and %0d in those frames", above_reads_on, above_reads_off);
+  endfunction
+
   function automatic void frame_opened(int k);
     bit taken;
     bit sure;
     open_time[k] = $realtime;
     open_cycle[k] = cycle;
+    field_reads_open[k] = macro_reads("u_field");
+    field_writes_open[k] = macro_writes("u_field");
+    above_reads_open[k] = macro_reads("u_above");
     record_open(k);
     sure = 1'b1;
     taken = 1'b0;
@@ -748,6 +932,12 @@
         taken = 1'b1;
       else if (commit_outstanding)
         sure = 1'b0;
+
+      // The COMMIT write lands at the pclk edge after pready rises, half a
+      // pclk cycle before commit_set marks the commit, and a frame that opens
+      // in between may take it or not.
+      if (commit_writing && apb_sample_time > commit_write_start && $realtime >= apb_sample_time + PCLK_NS)
+        sure = 1'b0;
     end
     note($sformatf("frame %0d opened: after reset %b, commit outstanding %b uncertain %b, taken %b, sure %b",
                    k, resolve_after_reset[k], commit_outstanding, commit_uncertain, taken, sure));
@@ -829,6 +1019,9 @@
       if (e.block == frames[e.frame].field_words() - 1) begin
         frame_done[e.frame] = 1'b1;
         note($sformatf("frame %0d done", e.frame));
+        last_word_cycle[e.frame] = cycle;
+        last_word_time[e.frame] = $realtime;
+        judge_field_access(e.frame);
         frames_completed++;
         frames_since_reset++;
         last_frame_end = $realtime;
@@ -959,6 +1152,7 @@
   bit [31:0] shadow_unreliable;
   bit [31:0] shadow_seed;
   bit [31:0] shadow_irq_enable;
+  bit [31:0] shadow_control;
 
   function automatic void shadow_reset();
     shadow_size = SIZE_RESET;
@@ -966,6 +1160,7 @@
     shadow_occlusion = OCCLUSION_RESET;
     shadow_unreliable = UNRELIABLE_RESET;
     shadow_seed = SEED_RESET;
+    shadow_control = CONTROL_RESET;
     shadow_irq_enable = 32'h0;
   endfunction
 
@@ -1030,12 +1225,15 @@
       ADDR_ERROR: return 32'h0000_007F;
       ADDR_IRQ_STATUS: return 32'h0000_0007;
       ADDR_IRQ_ENABLE: return 32'h0000_0007;
+      ADDR_CONTROL: return 32'h0000_0001;
       ADDR_FRAMES: return 32'h0000_FFFF;
       default: return 32'hFFFF_FFFF;
     endcase
   endfunction
 
   function automatic bit mapped(bit [11:0] addr);
+    if (addr == ADDR_CONTROL)
+      return 1'b1;
     return addr[1:0] == 2'b00 && addr <= ADDR_FRAMES;
   endfunction
 
@@ -1059,6 +1257,7 @@
       ADDR_UNRELIABLE: shadow_unreliable = data & 32'h0000_1FFF;
       ADDR_SEED: shadow_seed = data & 32'h0000_FFFF;
       ADDR_IRQ_ENABLE: shadow_irq_enable = data & 32'h0000_0007;
+      ADDR_CONTROL: shadow_control = data & 32'h0000_0001;
       default: ;
     endcase
   endfunction
@@ -1113,6 +1312,7 @@
       ADDR_UNRELIABLE: expected = shadow_unreliable;
       ADDR_SEED: expected = shadow_seed;
       ADDR_IRQ_ENABLE: expected = shadow_irq_enable;
+      ADDR_CONTROL: expected = shadow_control;
       default: expected = 32'h0;
     endcase
     if (data !== (expected & read_mask(addr)))
@@ -1156,12 +1356,16 @@
     apb_write(ADDR_OCCLUSION, {16'h0, set.occ_threshold, set.occ_penalty});
     apb_write(ADDR_UNRELIABLE, {19'h0, set.unreliable});
     apb_write(ADDR_SEED, {16'h0, set.seed});
+    commit_write_start = $realtime;
+    commit_writing = 1'b1;
     start = $realtime;
     apb_write(ADDR_COMMIT, 32'h1);
+    commit_writing = 1'b0;
 
     // a commit that presetn cut short may or may not have been made
     note($sformatf("commit written, completed %b", write_done));
     held_set = set;
+    held_set.temporal_off = shadow_control[0];
     commit_outstanding = 1'b1;
     commit_uncertain = !write_done;
     commit_done_time = $realtime;
@@ -1784,6 +1988,7 @@
     check_status();
     check_error(1'b0);
     judge_status_reads();
+    report_field_access();
     $display("words checked %0d, frames %0d, status checks %0d, clk cycles %0d", words_checked,
              frames_completed, status_checks, cycle);
     $display("BENCH PASS");
@@ -2482,6 +2687,762 @@
   endtask
 
   //--------------------------------------------------------------------
+  // CONTROL.temporal_off
+  //--------------------------------------------------------------------
+
+  // CONTROL with random reserved bits, then a commit of the set
+  task automatic commit_control(input set_t set);
+    apb_write(ADDR_CONTROL, (rand32(RNG_TEST) & 32'hFFFF_FFFE) | 32'(set.temporal_off));
+    commit_set(set);
+  endtask
+
+  // frame k, once its set is known, must run with the given temporal_off
+  task automatic expect_temporal_off(int k, bit value);
+    wait (frame_resolved[k]);
+    if (opened_set[k].temporal_off != value)
+      fail($sformatf("frame %0d runs with temporal_off %0d, expected %0d", k, opened_set[k].temporal_off, value));
+  endtask
+
+  // a frame under way whose set is known
+  task automatic wait_frame_running();
+    wait (opened_frame >= 0 && unresolved == 0 && !frame_done[opened_frame] && frame_resolved[opened_frame]);
+  endtask
+
+  // words of frame k that the other setting of temporal_off would change
+  function automatic int setting_changes(int k, int rows);
+    frame f;
+    frame other;
+    int w;
+    int count;
+    f = frames[k];
+    other = new(16);
+    other.set = f.set;
+    other.set.temporal_off = !f.set.temporal_off;
+    other.allocate();
+    other.prev = f.prev;
+    other.next = f.next;
+    other.field = f.field;
+    other.compute(rows);
+    w = int'(f.set.width);
+    count = 0;
+    foreach (f.words[b])
+      if ((rows < 0 || b / w < rows) && other.words[b] != f.words[b])
+        count++;
+    return count;
+  endfunction
+
+  // Pan frames with the bit set and cleared in a random pattern. Their
+  // previous field holds the true motion, so a temporal candidate that is
+  // used or dropped wrongly changes most output words.
+  localparam int PAN_FRAMES = 10;
+  set_t pan_plan [PAN_FRAMES];
+
+  function automatic set_t plan_temporal(int width, int height);
+    for (int k = 0; k < PAN_FRAMES; k++) begin
+      pan_plan[k] = random_set(width, height);
+      pan_plan[k].temporal_off = below(RNG_TEST, 2) == 0;
+    end
+
+    // each change of the bit both ways, and each setting twice in a row
+    pan_plan[2].temporal_off = 1'b1;
+    pan_plan[3].temporal_off = 1'b1;
+    pan_plan[4].temporal_off = 1'b0;
+    pan_plan[5].temporal_off = 1'b0;
+    pan_plan[6].temporal_off = 1'b1;
+    return pan_plan[0];
+  endfunction
+
+  task automatic drive_temporal();
+    int changed;
+    int blocks;
+    int count;
+    for (int k = 1; k < PAN_FRAMES; k++) begin
+      wait (opened_frame >= k - 1);
+      if (opened_frame != k - 1)
+        fail($sformatf("frame %0d opened before its set was committed", opened_frame));
+      commit_control(pan_plan[k]);
+
+      // a write after the commit waits for the next one
+      if (below(RNG_TEST, 2) == 0)
+        apb_write(ADDR_CONTROL, rand32(RNG_TEST));
+      check_register(ADDR_CONTROL);
+    end
+    wait_frames(PAN_FRAMES);
+
+    // how far the two settings differ on these frames
+    changed = 0;
+    blocks = 0;
+    for (int k = 0; k < PAN_FRAMES; k++) begin
+      expect_temporal_off(k, pan_plan[k].temporal_off);
+      count = setting_changes(k, -1);
+      $display("frame %0d with temporal_off %0d: %0d of %0d words change with the other setting; previous-field reads %0d, writes %0d; row-above reads %0d",
+               k, pan_plan[k].temporal_off, count, frames[k].field_words(), field_reads_frame[k],
+               field_writes_frame[k], above_reads_frame[k]);
+      changed += count;
+      blocks += frames[k].field_words();
+    end
+    if (changed * 2 < blocks)
+      fail($sformatf("only %0d of %0d words tell the settings apart", changed, blocks));
+
+    // the counts must find the macros, and reads where the bit is clear
+    if (macros_written("u_field") == 0 || macros_written("u_above") == 0)
+      fail($sformatf("writes counted at %0d previous-field and %0d row-above macros", macros_written("u_field"),
+                     macros_written("u_above")));
+    if (field_reads_on == 0)
+      fail("no previous-field read counted in frames with temporal_off 0");
+  endtask
+
+  // CONTROL at the bus during frames: reset value, reserved bits, the
+  // addresses around it, and then a set in use that follows the commits
+  // alone. Each step acts in one frame and names the next frame's bit.
+  // A sweep of COMMIT writes around the end of a frame follows.
+  localparam int CONTROL_FRAMES = 12;
+  localparam int CONTROL_STEPS = 5;
+
+  task automatic drive_control();
+    bit [31:0] data;
+    bit done;
+    bit [31:0] value;
+    int k;
+    bit [11:0] around [11] = '{12'h031, 12'h032, 12'h033, 12'h034, 12'h038, 12'h070, 12'h0B0, 12'h130,
+                               12'h230, 12'h430, 12'h830};
+    bit [11:0] others [9] = '{ADDR_SIZE, ADDR_PENALTY, ADDR_OCCLUSION, ADDR_UNRELIABLE, ADDR_SEED, ADDR_COMMIT,
+                              ADDR_ERROR, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE};
+
+    // by step: CONTROL before a commit (2 for as it stands, -1 for no
+    // commit), CONTROL after it (-1 for none), a refused commit, next frame
+    int before_commit [CONTROL_STEPS] = '{1, -1, 0, 2, -1};
+    int after_commit [CONTROL_STEPS] = '{0, 1, 1, -1, 0};
+    bit refused [CONTROL_STEPS] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
+    bit next_bit [CONTROL_STEPS] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
+
+    wait (opened_frame == 0);
+
+    // every value is taken, and only bit 0 reads back
+    for (int i = 0; i < 16; i++) begin
+      value = rand32(RNG_TEST);
+      if (i < 2)
+        value[0] = i[0];
+      apb_write(ADDR_CONTROL, value);
+      check_register(ADDR_CONTROL);
+    end
+
+    // misaligned addresses and those one address bit away are refused
+    foreach (around[i]) begin
+      apb_read(around[i], data, done);
+      apb_write(around[i], (rand32(RNG_TEST) & 32'hFFFF_FFFE) | 32'(!shadow_control[0]));
+      check_register(ADDR_CONTROL);
+    end
+
+    // writes elsewhere leave CONTROL alone
+    foreach (others[i]) begin
+      value = (rand32(RNG_TEST) & 32'hFFFF_FFFE) | 32'(!shadow_control[0]);
+      case (others[i])
+        ADDR_SIZE: value = {16'h0, 8'd3, 7'd2, value[0]};
+        ADDR_SEED: value[15:1] = 15'h2B0C;
+        ADDR_COMMIT: value = 32'h0;
+        default: ;
+      endcase
+      apb_write(others[i], value);
+      check_register(ADDR_CONTROL);
+      apb_write(ADDR_CONTROL, rand32(RNG_TEST));
+    end
+    check_programmed();
+
+    // with no commit, none of it reached the set in use
+    for (k = 0; k <= opened_frame; k++)
+      expect_temporal_off(k, 1'b0);
+
+    for (int step = 0; step < CONTROL_STEPS; step++) begin
+      k = opened_frame + 1;
+      wait (opened_frame == k);
+      wait_frame_running();
+      if (before_commit[step] >= 0) begin
+        if (before_commit[step] < 2)
+          apb_write(ADDR_CONTROL, (rand32(RNG_TEST) & 32'hFFFF_FFFE) | 32'(before_commit[step]));
+        commit_set(random_set(4, 3));
+      end
+      if (after_commit[step] >= 0)
+        apb_write(ADDR_CONTROL, (rand32(RNG_TEST) & 32'hFFFF_FFFE) | 32'(after_commit[step]));
+      if (refused[step])
+        apb_write(ADDR_COMMIT, 32'h1, 1'b1);
+      check_register(ADDR_CONTROL);
+      if (opened_frame != k)
+        fail($sformatf("step %0d of CONTROL ran past the end of frame %0d", step, k));
+      expect_temporal_off(k + 1, next_bit[step]);
+    end
+    wait_frames(CONTROL_FRAMES);
+    sweep_commit_landing();
+  endtask
+
+  // pan frame with the motion in its field's last column
+  function automatic void make_pan_edge(int k);
+    foreach (frames[k].field[i])
+      frames[k].field[i] = pan_edge_word(k, i);
+    content_kind[k] = CONTENT_PAN_EDGE;
+  endfunction
+
+  // More such frames behind those planned, each with room in the cycle
+  // limit. The frame before them may be resolved already, and then it did
+  // not send the field of the first.
+  function automatic int plan_pan_edge(int count, int width, int height);
+    int first;
+    first = frames.size();
+    for (int k = first; k < first + count; k++) begin
+      void'(plan_frame(width, height, CONTENT_FLAT, 1'b0));
+      make_pan(k);
+      make_pan_edge(k);
+      push_luma(k);
+    end
+    if (first > 0 && frame_resolved[first - 1])
+      push_field(first);
+    cycle_limit += count * 8000;
+    return first;
+  endfunction
+
+  // frame k modelled with a given set
+  function automatic frame model_frame(int k, set_t set);
+    frame f;
+    f = new(16);
+    f.set = set;
+    f.allocate();
+    f.prev = frames[k].prev;
+    f.next = frames[k].next;
+    f.field = frames[k].field;
+    f.compute((plan_rows[k] >= 0) ? plan_rows[k] : compute_rows);
+    return f;
+  endfunction
+
+  function automatic bit same_words(frame a, frame b);
+    foreach (a.words[i])
+      if (a.words[i] != b.words[i])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // A set to commit over the old one: temporal_off flipped and the other
+  // fields drawn again until frame k tells apart the old set, the new one,
+  // and both mixes that take temporal_off from one and the rest from the
+  // other. A set taken in part then fails the word checks of frame k.
+  function automatic set_t set_apart(int k, set_t old);
+    set_t set;
+    set_t mix;
+    frame whole [2];
+    frame mixed [2];
+    bit apart;
+    whole[0] = model_frame(k, old);
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      set = random_set(int'(old.width), int'(old.height));
+      set.temporal_off = !old.temporal_off;
+      whole[1] = model_frame(k, set);
+      mix = set;
+      mix.temporal_off = old.temporal_off;
+      mixed[0] = model_frame(k, mix);
+      mix = old;
+      mix.temporal_off = set.temporal_off;
+      mixed[1] = model_frame(k, mix);
+      apart = !same_words(whole[0], whole[1]);
+      for (int m = 0; m < 2; m++)
+        for (int w = 0; w < 2; w++)
+          if (same_words(mixed[m], whole[w]))
+            apart = 1'b0;
+      if (apart)
+        return set;
+    end
+    fail($sformatf("no set in 20 draws tells its mixes with the set in use apart in frame %0d", k));
+    return set;
+  endfunction
+
+  // last fully seen frame before k
+  function automatic int measured_frame(int k);
+    for (int j = k - 1; j >= 0; j--)
+      if (open_cycle[j] > 0 && last_word_cycle[j] > open_cycle[j])
+        return j;
+    return -1;
+  endfunction
+
+  // presetn across a take
+  localparam int TAKE_FIRST = -24;
+  localparam int TAKE_LAST = 80;
+  localparam int TAKE_OFFSETS = TAKE_LAST - TAKE_FIRST + 1;
+
+  bit pending_watch = 1'b0;
+  realtime pending_seen = -1.0e9;
+
+  // COMMIT polled from the last word to presetn
+  task automatic watch_pending(int k);
+    bit [31:0] data;
+    bit done;
+    wait (frame_done[k] || !pending_watch);
+    while (pending_watch) begin
+      apb_read(ADDR_COMMIT, data, done);
+      if (done && data[0] && apb_sample_time - last_word_time[k] > pending_seen)
+        pending_seen = apb_sample_time - last_word_time[k];
+    end
+  endtask
+
+  // Each step commits a set that flips temporal_off and changes the other
+  // fields, and asserts presetn at one clk cycle from the last word of the
+  // frame, counted at the output. Steps aim at the lowest offset not yet
+  // covered, so the sweep ends only when every offset has had its step.
+  // The sweep starts two pclk periods ahead of the last word, while a
+  // request that presetn clears may still be on its way to the clk side,
+  // and ends three pclk periods or more after the last COMMIT read that
+  // showed the commit pending.
+  task automatic sweep_presetn_take();
+    bit covered [TAKE_OFFSETS];
+    byte outcome [TAKE_OFFSETS];
+    string shown;
+    set_t old_set;
+    set_t new_set;
+    int first;
+    int k;
+    int measured;
+    int target;
+    int aim;
+    int drift;
+    int offset;
+    int steps;
+    int taken;
+    int ahead;
+    int dropped;
+    longint length;
+    longint at;
+
+    // The frames after the next one have not sent their field yet.
+    wait_frame_running();
+    first = opened_frame + 2;
+    for (k = first; k < frames.size(); k++)
+      make_pan_edge(k);
+    void'(plan_pan_edge(MAX_FRAMES - frames.size(), 4, 2));
+    wait (opened_frame >= first - 1);
+
+    // steps
+    foreach (covered[i]) begin
+      covered[i] = 1'b0;
+      outcome[i] = "-";
+    end
+    drift = 0;
+    steps = 0;
+    taken = 0;
+    ahead = 0;
+    dropped = 0;
+    forever begin
+      target = TAKE_FIRST;
+      while (target <= TAKE_LAST && covered[target - TAKE_FIRST])
+        target++;
+      if (target > TAKE_LAST)
+        break;
+      wait_frame_running();
+      k = opened_frame;
+      if (k + 3 >= MAX_FRAMES)
+        fail($sformatf("the presetn sweep ran out of frames before offset %0d", target));
+      old_set = opened_set[k];
+      new_set = set_apart(k + 1, old_set);
+      commit_control(new_set);
+
+      // presetn at the aimed cycle
+      aim = target - drift;
+      measured = measured_frame(k);
+      length = (measured >= 0) ? last_word_cycle[measured] - open_cycle[measured] : 0;
+      pending_watch = 1'b1;
+      fork
+        watch_pending(k);
+      join_none
+      while (length > 0 && cycle < open_cycle[k] + length + aim - 1)
+        @(posedge clk);
+      clk_phase();
+      at = cycle;
+      pending_watch = 1'b0;
+      pulse_presetn(PRESET_CYCLES);
+      check_register(ADDR_CONTROL);
+      check_register(ADDR_COMMIT);
+
+      // next frame with either set whole
+      wait (frame_done[k]);
+      offset = int'(at - last_word_cycle[k]);
+      drift = offset - aim;
+      wait (opened_frame > k && frame_resolved[k + 1]);
+      steps++;
+      if (opened_set[k + 1] == new_set) begin
+        taken++;
+        if (at < open_cycle[k + 1])
+          ahead++;
+      end else if (opened_set[k + 1] == old_set)
+        dropped++;
+      else
+        fail($sformatf("frame %0d after presetn at %0d clk cycles runs with neither the old set nor the new one",
+                       k + 1, offset));
+      note($sformatf("presetn %0d clk cycles from the last word of frame %0d: set %s", offset, k,
+                     (opened_set[k + 1] == new_set) ? "taken" : "dropped"));
+      if (offset >= TAKE_FIRST && offset <= TAKE_LAST) begin
+        covered[offset - TAKE_FIRST] = 1'b1;
+        outcome[offset - TAKE_FIRST] = (opened_set[k + 1] == new_set) ? "T" : "D";
+      end
+    end
+
+    // a later commit taken as usual
+    wait_frame_running();
+    k = opened_frame;
+    new_set = set_apart(k + 1, opened_set[k]);
+    commit_control(new_set);
+    expect_temporal_off(k + 1, new_set.temporal_off);
+    if (opened_set[k + 1] != new_set)
+      fail($sformatf("frame %0d does not run with the set committed after the presetn sweep", k + 1));
+
+    // outcomes and the reach of the sweep
+    shown = "";
+    foreach (outcome[i])
+      shown = {shown, string'(outcome[i])};
+    $display("presetn across the take: %0d taken whole (%0d with presetn ahead of the next tuser beat), %0d dropped over %0d offsets in %0d steps",
+             taken, ahead, dropped, TAKE_OFFSETS, steps);
+    $display("by offset from %0d to %0d clk cycles, T taken and D dropped: %s", TAKE_FIRST, TAKE_LAST, shown);
+    $display("COMMIT read pending up to %0.1f clk cycles after the last word", pending_seen / period_ns);
+    if (pending_seen < 0.0)
+      fail("COMMIT never read pending after the last word of a frame in the presetn sweep");
+    if (TAKE_LAST * period_ns < pending_seen + 3.0 * PCLK_NS)
+      fail($sformatf("the presetn sweep ends at %0d clk cycles, less than three pclk periods after COMMIT read pending",
+                     TAKE_LAST));
+  endtask
+
+  // COMMIT around a frame end
+  localparam int LAND_FIRST = -8;
+  localparam int LAND_LAST = 4;
+  localparam int LAND_OFFSETS = LAND_LAST - LAND_FIRST + 1;
+  localparam int LAND_FRAMES = 40;
+
+  // Each step commits a set that flips temporal_off and changes the other
+  // fields, so that the COMMIT write completes at a pclk edge in one pclk
+  // cycle of the window, counted from the last word of the frame at the
+  // output. The next frame runs with the old set or the new one, and the
+  // frame after it with the new one.
+  task automatic sweep_commit_landing();
+    bit covered [LAND_OFFSETS];
+    byte outcome [LAND_OFFSETS];
+    string shown;
+    set_t old_set;
+    set_t new_set;
+    int first;
+    int k;
+    int measured;
+    int target;
+    int offset;
+    int steps;
+    int newer;
+    int older;
+    realtime length;
+    realtime lead;
+    realtime start;
+    realtime landed;
+
+    first = plan_pan_edge(LAND_FRAMES, 4, 3);
+
+    // steps
+    foreach (covered[i]) begin
+      covered[i] = 1'b0;
+      outcome[i] = "-";
+    end
+
+    // A commit is eight transfers of four pclk cycles. Each step measures
+    // the time from its start to the edge at which COMMIT lands.
+    lead = 32.0 * PCLK_NS;
+    steps = 0;
+    newer = 0;
+    older = 0;
+    forever begin
+      target = LAND_FIRST;
+      while (target <= LAND_LAST && covered[target - LAND_FIRST])
+        target++;
+      if (target > LAND_LAST)
+        break;
+      wait (opened_frame >= 0 && unresolved == 0 && !commit_outstanding && !frame_done[opened_frame]
+            && frame_resolved[opened_frame]);
+      k = opened_frame;
+      if (k + 3 >= first + LAND_FRAMES)
+        fail($sformatf("the COMMIT sweep ran out of frames before offset %0d", target));
+      old_set = opened_set[k];
+      new_set = set_apart(k + 1, old_set);
+
+      // COMMIT write aimed at the target cycle
+      measured = measured_frame(k);
+      length = (measured >= 0) ? last_word_time[measured] - open_time[measured] : 0.0;
+      start = open_time[k] + length + target * PCLK_NS - lead;
+      while ($realtime < start)
+        @(posedge pclk);
+      start = $realtime;
+      commit_control(new_set);
+      landed = apb_sample_time + PCLK_NS;
+      lead = landed - start;
+      wait (frame_done[k]);
+      offset = int'($floor((landed - last_word_time[k]) / PCLK_NS));
+
+      // next frame with either set, then the new one
+      wait (opened_frame > k && frame_resolved[k + 1]);
+      steps++;
+      if (opened_set[k + 1] == new_set)
+        newer++;
+      else if (opened_set[k + 1] == old_set)
+        older++;
+      else
+        fail($sformatf("frame %0d after a COMMIT at %0d pclk cycles runs with neither the old set nor the new one",
+                       k + 1, offset));
+      if (offset >= LAND_FIRST && offset <= LAND_LAST) begin
+        covered[offset - LAND_FIRST] = 1'b1;
+        outcome[offset - LAND_FIRST] = (opened_set[k + 1] == new_set) ? "N" : "O";
+      end
+      note($sformatf("COMMIT %0d pclk cycles from the last word of frame %0d: next frame with the %s set", offset, k,
+                     (opened_set[k + 1] == new_set) ? "new" : "old"));
+      expect_temporal_off(k + 2, new_set.temporal_off);
+      if (opened_set[k + 2] != new_set)
+        fail($sformatf("frame %0d does not run with the set committed at %0d pclk cycles from the end of frame %0d",
+                       k + 2, offset, k));
+    end
+
+    // outcomes
+    shown = "";
+    foreach (outcome[i])
+      shown = {shown, string'(outcome[i])};
+    $display("COMMIT around the end of a frame: %0d with the new set next, %0d with the old set over %0d pclk offsets in %0d steps",
+             newer, older, LAND_OFFSETS, steps);
+    $display("by offset from %0d to %0d pclk cycles, N new and O old: %s", LAND_FIRST, LAND_LAST, shown);
+    wait_frames(first + LAND_FRAMES);
+  endtask
+
+  // Each reset alone in mid-frame with the bit in use, with a commit
+  // pending, and with an access in the first cycle after its release. Step
+  // kinds: 0 rst_n with no commit pending, 1 rst_n with a pending commit that
+  // flips the bit, 2 presetn then a read of CONTROL, 3 presetn then a write
+  // of CONTROL, 4 presetn with a pending commit that flips the bit, 5 both.
+  // The sweep of presetn across the take of a commit follows the steps.
+  localparam int RESET_STEPS = 12;
+  set_t reset_plan;
+
+  task automatic drive_control_resets();
+    set_t set;
+    int kinds [RESET_STEPS] = '{0, 1, 1, 1, 2, 3, 4, 4, 1, 3, 2, 5};
+    int kind;
+    int k;
+    int restart;
+    int changed;
+    bit in_use;
+    bit pending;
+    set = reset_plan;
+    wait_frames(1);
+    expect_temporal_off(0, 1'b1);
+    for (int step = 0; step < RESET_STEPS; step++) begin
+      kind = kinds[step];
+      wait_frame_running();
+      k = opened_frame;
+      in_use = opened_set[k].temporal_off;
+      pending = kind == 1 || kind == 4;
+
+      // a commit that flips the bit and is still pending at the reset, or one
+      // that first puts the bit in use
+      if (pending || !in_use) begin
+        repeat (between(RNG_TEST, 20, 200))
+          @(posedge clk);
+        set.temporal_off = pending ? !in_use : 1'b1;
+        commit_control(set);
+        if (!pending) begin
+          k++;
+          wait (opened_frame == k);
+          wait_frame_running();
+        end
+      end
+
+      // the reset comes a few cycles or some hundreds after that
+      repeat ((below(RNG_TEST, 2) == 0) ? below(RNG_TEST, 8) : between(RNG_TEST, 20, 300))
+        @(posedge clk);
+      if (kind == 0) begin
+        restart = restart_frame();
+        frames[restart] = new(16);
+        frames[restart].set.width = 8'd240;
+        frames[restart].set.height = 8'd135;
+        frames[restart].allocate();
+        plan_rows[restart] = 1;
+        frame_resolved[restart] = 1'b0;
+        frame_foreign[restart] = 1'b0;
+        frame_done[restart] = 1'b0;
+        make_pan(restart);
+      end
+      if (kind <= 1) begin
+        clk_phase();
+        restart = restart_frame();
+        pulse_rst_n(RST_CYCLES);
+        check_register(ADDR_CONTROL);
+        expect_temporal_off(restart, kind == 1 && set.temporal_off);
+      end else if (kind <= 4) begin
+        pclk_phase();
+        pulse_presetn(PRESET_CYCLES);
+        if (kind == 3)
+          apb_write(ADDR_CONTROL, rand32(RNG_TEST) | 32'h1);
+        check_register(ADDR_CONTROL);
+      end else begin
+        clk_phase();
+        restart = restart_frame();
+        note("rst_n and presetn asserted");
+        rst_n = 1'b0;
+        presetn = 1'b0;
+        clk_reset_asserted();
+        pclk_reset_asserted();
+        #(PRESET_CYCLES * PCLK_NS);
+        release_rst_n();
+        release_presetn();
+        check_register(ADDR_CONTROL);
+        expect_temporal_off(restart, 1'b0);
+      end
+
+      // rst_n alone with no commit pending: the first row of a frame at the
+      // reset size, which the next rst_n then gives up
+      if (kind == 0) begin
+        wait (checked_frame == restart && checked_block == 239);
+        changed = setting_changes(restart, 1);
+        $display("reset-set frame %0d: row 0 of 240 words checked, %0d of them change with temporal_off 1",
+                 restart, changed);
+        if (changed < 120)
+          fail($sformatf("only %0d words of the reset-set row tell the settings apart", changed));
+        repeat (600)
+          @(posedge clk);
+        frame_done[restart] = 1'b1;
+        foreign_seen = 1'b1;
+      end
+
+      // presetn alone leaves the set in use, and the next commit takes
+      // CONTROL as the reset or the first write left it
+      if (kind == 2 || kind == 3) begin
+        expect_temporal_off(k, 1'b1);
+        expect_temporal_off(k + 1, 1'b1);
+        wait (opened_frame == k + 1);
+        commit_set(set);
+        expect_temporal_off(k + 2, kind == 3);
+      end
+      recover_foreign(set);
+      wait_frames(frames_completed + 1);
+    end
+
+    sweep_presetn_take();
+
+    // The sources stop after the next frame. ERROR is not judged, since an
+    // event just ahead of rst_n may be lost.
+    wait_frames(frames_completed + 1);
+    for (int s = 0; s < 3; s++)
+      stream_q[s].clear();
+    repeat (100)
+      @(posedge clk);
+    expect_q.delete();
+    received_q.delete();
+    received_lo.delete();
+    received_hi.delete();
+    errors_unknown = 1'b1;
+  endtask
+
+  // the workload's frame with temporal_off set
+  task automatic measure_throughput();
+    longint worst;
+    longint cycles;
+    int figure;
+    wait_frames(1);
+    expect_temporal_off(0, 1'b1);
+    worst = 0;
+    for (int y = 0; y < 2; y++) begin
+      cycles = row_end[0][y] - row_start[0][y];
+      $display("row %0d: %0d cycles from its first strip beat to its last vector, temporal_off 1", y, cycles);
+      if (cycles > worst)
+        worst = cycles;
+    end
+    figure = int'((worst + 239) / 240);
+    $display("FIGURE cycles_per_vector %0d", figure);
+    if (figure > 256)
+      fail($sformatf("cycles_per_vector %0d with temporal_off is over 256", figure));
+  endtask
+
+  // The runs of CONTROL.temporal_off share their frame planning, power-up
+  // and end, because the compiled bench holds a copy of each for every place
+  // that calls it. The runs start in a process of their own, which the
+  // compiler then takes apart from the other runs.
+  task automatic run_temporal_off();
+    set_t first;
+    int count;
+    int width;
+    int height;
+    int kind;
+    kind = CONTENT_FLAT;
+    case (test_name)
+      "temporal": begin
+        count = PAN_FRAMES;
+        width = between(RNG_TEST, 4, 8);
+        height = between(RNG_TEST, 3, 4);
+        first = plan_temporal(width, height);
+        cycle_limit = 150000;
+      end
+      "control": begin
+        count = CONTROL_FRAMES;
+        width = 4;
+        height = 3;
+        first = random_set(width, height);
+        cycle_limit = 100000;
+      end
+      "control_resets": begin
+        count = MAX_FRAMES / 2;
+        width = 4;
+        height = 2;
+        first = random_set(width, height);
+        first.temporal_off = 1'b1;
+        reset_plan = first;
+        foreign_allowed = 1'b1;
+        cycle_limit = 300000;
+      end
+      default: begin
+        count = 1;
+        width = 240;
+        height = 2;
+        kind = CONTENT_TEXTURE;
+        first = reset_set();
+        first.width = 8'd240;
+        first.height = 8'd2;
+        first.temporal_off = 1'b1;
+        cycle_limit = 200000;
+      end
+    endcase
+
+    // pan frames are planned flat and then drawn
+    for (int k = 0; k < count; k++) begin
+      void'(plan_frame(width, height, kind, 1'b0));
+      if (kind == CONTENT_FLAT)
+        make_pan(k);
+      push_luma(k);
+    end
+    push_field(0);
+
+    // both resets, then CONTROL and the first set while rst_n holds the clk side
+    #0.2;
+    rst_n = 1'b0;
+    presetn = 1'b0;
+    pclk_reset_asserted();
+    last_reset_time = $realtime;
+    repeat (5)
+      @(posedge pclk);
+    clk_checks = 1'b1;
+    pclk_checks = 1'b1;
+    pclk_phase();
+    release_presetn();
+    check_register(ADDR_CONTROL);
+    commit_control(first);
+    repeat (3)
+      @(posedge clk);
+    clk_phase();
+    release_rst_n();
+
+    case (test_name)
+      "temporal": drive_temporal();
+      "control": drive_control();
+      "control_resets": drive_control_resets();
+      default: measure_throughput();
+    endcase
+    finish_run();
+  endtask
+
+  //--------------------------------------------------------------------
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2531,6 +3492,7 @@
       "malformed": begin cycle_limit = 100000; run_malformed(); end
       "apb": begin cycle_limit = 100000; run_apb(); end
       "resets": begin cycle_limit = 600000; run_resets(); end
+      "temporal", "control", "control_resets", "throughput_temporal_off": fork run_temporal_off(); join
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
