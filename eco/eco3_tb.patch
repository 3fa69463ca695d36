diff -ruN a/tb/mvr_tb.sv b/tb/mvr_tb.sv
--- a/tb/mvr_tb.sv
+++ b/tb/mvr_tb.sv
@@ -2482,6 +2482,415 @@
   endtask
 
   //--------------------------------------------------------------------
+  // Status events across presetn
+  //--------------------------------------------------------------------
+
+  localparam int EVENT_ROUNDS = 8;
+  localparam int LANDING_PASSES = 8;
+  localparam int SWEEP_LAST_MIN = 9;
+  localparam int SWEEP_PASSES = 4;
+  localparam int SWEEP_EXTRA = 16;
+
+  longint pclk_cycle = 0;
+  realtime pclk_rise_time = 0.0;
+  always @(posedge pclk) begin
+    pclk_cycle <= pclk_cycle + 1;
+    pclk_rise_time = $realtime;
+  end
+
+  // ERROR, IRQ_STATUS and FRAMES as read after a release
+  bit [31:0] after_value [3];
+  realtime after_first = 0.0;
+  realtime after_earliest = 1.0e9;
+
+  function automatic bit [11:0] after_addr(int index);
+    case (index)
+      0: return ADDR_ERROR;
+      1: return ADDR_IRQ_STATUS;
+      default: return ADDR_FRAMES;
+    endcase
+  endfunction
+
+  // A 1 by 1 frame on all three streams, with one beat that the block drops
+  // on stream drop (none for -1), ahead of the frame or behind it. A beat
+  // behind it is dropped as the next frame opens, a few clk cycles after the
+  // frame ends.
+  function automatic int send_small_frame(int drop, bit behind);
+    int k;
+    k = plan_frame(1, 1, CONTENT_TEXTURE, 1'b0);
+    if (drop >= 0 && !behind)
+      push_beat(drop, k, 0, 1'b0, 1'b0, 1'b0, {rand32(RNG_DATA), rand32(RNG_DATA)});
+    push_luma(k);
+    push_field(k);
+    if (drop >= 0 && behind)
+      push_beat(drop, k, 1, 1'b0, 1'b0, 1'b0, {rand32(RNG_DATA), rand32(RNG_DATA)});
+    return k;
+  endfunction
+
+  // a second tuser beat on next and a field word without tlast
+  function automatic void spoil_flags(int k);
+    beat_t beat;
+    for (int i = 0; i < stream_q[NEXT].size(); i++) begin
+      beat = stream_q[NEXT].at(i);
+      if (beat.frame == k && beat.index == 5) begin
+        beat.user = 1'b1;
+        stream_q[NEXT].put(i, beat);
+      end
+    end
+    for (int i = 0; i < stream_q[FIELD].size(); i++) begin
+      beat = stream_q[FIELD].at(i);
+      if (beat.frame == k && beat.first) begin
+        beat.last = 1'b0;
+        stream_q[FIELD].put(i, beat);
+      end
+    end
+  endfunction
+
+  // ERROR bits of the events since an instant
+  function automatic bit [6:0] errors_since(realtime from);
+    bit [6:0] errors;
+    errors = 7'h0;
+    for (int b = 0; b < 7; b++)
+      if (error_time[b] > from)
+        errors[b] = 1'b1;
+    return errors;
+  endfunction
+
+  // IRQ_ENABLE written in the first cycle after the release, or 30 pclk
+  // cycles after it, then the three registers read, the first of them with
+  // pready one crossing time or more after the release
+  task automatic read_after_presetn(bit [31:0] enable, bit late, int first);
+    bit [31:0] data;
+    bit done;
+    int index;
+    if (late)
+      repeat (30)
+        @(posedge pclk);
+    apb_write(ADDR_IRQ_ENABLE, enable);
+    while ($realtime < presetn_release_time + crossing_ns() - 2.5 * PCLK_NS)
+      @(negedge pclk);
+    for (int i = 0; i < 3; i++) begin
+      index = (first + i) % 3;
+      apb_read(after_addr(index), data, done);
+      if (!done)
+        fail($sformatf("read of %03h after the presetn release was cut short", after_addr(index)));
+      after_value[index] = data;
+      if (i == 0)
+        after_first = apb_sample_time - presetn_release_time;
+    end
+    if (after_first < crossing_ns())
+      fail($sformatf("first read %0.1f ns after the presetn release, less than one crossing time", after_first));
+    if (after_first < after_earliest)
+      after_earliest = after_first;
+    @(negedge pclk);
+  endtask
+
+  // register values and the irq pin after the reads
+  function automatic void judge_after(string step, bit [6:0] errors, bit [2:0] interrupts, bit [2:0] enable);
+    bit expected_irq;
+    expected_irq = (interrupts & enable) != 3'b000;
+    if (after_value[0] !== {25'h0, errors} || after_value[1] !== {29'h0, interrupts}
+        || after_value[2] !== 32'(frames_since_reset) || irq !== expected_irq)
+      fail($sformatf("%s: ERROR %02h, IRQ_STATUS %0h, FRAMES %0d, irq %b; expected %02h, %0h, %0d, %b", step,
+                     after_value[0], after_value[1], after_value[2], irq, errors, interrupts, frames_since_reset,
+                     expected_irq));
+  endfunction
+
+  // ERROR is cleared once the ports are quiet, because the end of the run
+  // takes every event well before the last presetn as cleared, while a
+  // transfer under way at presetn may deliver its events again.
+  task automatic clear_after_presetn();
+    repeat (20)
+      @(posedge pclk);
+    clear_start = $realtime;
+    apb_write(ADDR_ERROR, 32'h7F);
+    clear_end = $realtime;
+    apb_write(ADDR_IRQ_STATUS, 32'h7);
+  endtask
+
+  // Each round asserts presetn with ERROR and IRQ_STATUS clear and sends,
+  // while presetn is low, a beat that the block drops and then a whole
+  // frame. presetn is released 12 pclk cycles after the frame's word.
+  // Rounds by four: the dropped beat on prev, next and field, then on prev
+  // with a second tuser beat on next and a field word without tlast. The
+  // first four rounds read 30 pclk cycles after the release, the others
+  // write IRQ_ENABLE in the first cycle after it and read at one crossing
+  // time.
+  task automatic presetn_event_rounds();
+    int k;
+    int kind;
+    bit late;
+    bit [6:0] errors;
+    realtime asserted;
+    for (int r = 0; r < EVENT_ROUNDS; r++) begin
+      kind = r % 4;
+      late = r < EVENT_ROUNDS / 2;
+
+      // interrupts on, ERROR and IRQ_STATUS clear
+      repeat (20)
+        @(posedge pclk);
+      apb_write(ADDR_IRQ_ENABLE, 32'h7);
+      apb_write(ADDR_ERROR, 32'h7F);
+      apb_write(ADDR_IRQ_STATUS, 32'h7);
+      repeat (20)
+        @(posedge pclk);
+
+      // events while presetn is low
+      pclk_phase();
+      note($sformatf("presetn asserted for round %0d", r));
+      presetn = 1'b0;
+      pclk_reset_asserted();
+      asserted = $realtime;
+      repeat (12)
+        @(posedge pclk);
+      k = send_small_frame(kind % 3, 1'b0);
+      if (kind == 3)
+        spoil_flags(k);
+      wait (frame_done[k]);
+      repeat (12)
+        @(posedge pclk);
+      pclk_phase();
+      release_presetn();
+
+      // every event of the frame
+      errors = errors_since(asserted);
+      read_after_presetn(32'h7, late, late ? 0 : r % 3);
+      judge_after($sformatf("round %0d, presetn across frame %0d", r, k), errors, {errors != 7'h0, 2'b01}, 3'h7);
+    end
+    $display("presetn across a frame: %0d rounds, ERROR, IRQ_STATUS, FRAMES and irq as expected; first read %0.1f ns after the release at the earliest",
+             EVENT_ROUNDS, after_earliest);
+    clear_after_presetn();
+  endtask
+
+  // Landing of a frame end, in pclk edges after the frame's word. irq rises
+  // at the edge after the one that sets IRQ_STATUS.done, so a landing at
+  // edge n leaves irq low up to edge n.
+  int landing_min = 1000;
+  int landing_max = -1;
+  realtime landing_ns_min = 1.0e9;
+  realtime landing_ns_max = 0.0;
+
+  task automatic measure_landing();
+    int k;
+    longint ended;
+    realtime end_time;
+    int landing;
+    realtime landing_ns;
+    for (int p = 0; p < LANDING_PASSES; p++) begin
+      repeat (8)
+        @(posedge pclk);
+      apb_write(ADDR_IRQ_STATUS, 32'h7);
+      apb_write(ADDR_ERROR, 32'h7F);
+      apb_write(ADDR_IRQ_ENABLE, 32'h1);
+      k = send_small_frame(FIELD, 1'b1);
+      wait (frame_done[k]);
+      ended = pclk_cycle;
+      end_time = $realtime;
+      if (irq !== 1'b0)
+        fail($sformatf("irq is %b before frame %0d ended", irq, k));
+      while (irq !== 1'b1) begin
+        @(negedge pclk);
+        if ($realtime > end_time + 3.0 * crossing_ns())
+          fail($sformatf("the end of frame %0d did not raise irq", k));
+      end
+      landing = int'(pclk_cycle - ended) - 1;
+      landing_ns = pclk_rise_time - PCLK_NS - end_time;
+      if (landing_ns > crossing_ns())
+        fail($sformatf("the end of frame %0d set IRQ_STATUS.done %0.1f ns after its word, over one crossing time",
+                       k, landing_ns));
+      if (landing < landing_min)
+        landing_min = landing;
+      if (landing > landing_max)
+        landing_max = landing;
+      if (landing_ns < landing_ns_min)
+        landing_ns_min = landing_ns;
+      if (landing_ns > landing_ns_max)
+        landing_ns_max = landing_ns;
+    end
+    $display("frame end to IRQ_STATUS.done over %0d frames: %0.1f to %0.1f ns, at pclk edge %0d to %0d after the word",
+             LANDING_PASSES, landing_ns_min, landing_ns_max, landing_min, landing_max);
+  endtask
+
+  // Each step clears IRQ_STATUS and ERROR, sends a frame with a beat that
+  // is dropped as the next frame opens, and asserts presetn at a random
+  // point of one pclk cycle counted from the frame's word. Each offset gets
+  // four steps, two with presetn held 4 pclk cycles and two with 5 to 40,
+  // and steps aim at the lowest offset of the first pass that lacks one. A
+  // step whose presetn came before irq rose, at an offset below the
+  // earliest landing, must read both events after the release. At a later
+  // offset the transfer may have landed before presetn, which then clears
+  // the bits, and either value is taken.
+  //
+  // A transfer whose request has passed the synchronizer but is not yet
+  // captured is lost only by presetn in the one pclk cycle before its
+  // landing. That cycle is judged only for frames that land at the earliest
+  // edge, so extra steps go to the offset just below it.
+  task automatic presetn_frame_end_sweep();
+    int last;
+    int aim;
+    int pass;
+    int offset;
+    int k;
+    int steps;
+    int extra;
+    int ahead;
+    bit landed;
+    byte outcome [SWEEP_PASSES][32];
+    bit covered [SWEEP_PASSES][32];
+    string shown;
+    realtime span;
+    longint ended;
+
+    measure_landing();
+    last = (landing_max + 1 > SWEEP_LAST_MIN) ? landing_max + 1 : SWEEP_LAST_MIN;
+    if (last >= 32)
+      fail($sformatf("frame ends land %0d pclk cycles after the word", landing_max));
+    for (int p = 0; p < SWEEP_PASSES; p++)
+      for (int i = 0; i < 32; i++) begin
+        covered[p][i] = 1'b0;
+        outcome[p][i] = "-";
+      end
+
+    steps = 0;
+    extra = 0;
+    ahead = 0;
+    forever begin
+      aim = -1;
+      pass = 0;
+      for (int p = 0; p < SWEEP_PASSES && aim < 0; p++)
+        for (int i = 0; i <= last && aim < 0; i++)
+          if (!covered[p][i]) begin
+            aim = i;
+            pass = p;
+          end
+      if (aim < 0 && extra < SWEEP_EXTRA && landing_min > 0) begin
+        aim = landing_min - 1;
+        pass = SWEEP_PASSES + extra;
+        extra++;
+      end
+      if (aim < 0)
+        break;
+      steps++;
+      if (steps > 4 * SWEEP_PASSES * (last + 1) + SWEEP_EXTRA)
+        fail($sformatf("the presetn sweep did not reach offset %0d", aim));
+
+      // frame with its events near the end
+      repeat (8)
+        @(posedge pclk);
+      apb_write(ADDR_IRQ_STATUS, 32'h7);
+      apb_write(ADDR_ERROR, 32'h7F);
+      apb_write(ADDR_IRQ_ENABLE, 32'h1);
+      k = send_small_frame(FIELD, 1'b1);
+      wait (frame_done[k]);
+      ended = pclk_cycle;
+
+      // presetn in the aimed cycle
+      repeat (aim)
+        @(posedge pclk);
+      span = (aim == 0) ? pclk_rise_time + PCLK_NS - $realtime : PCLK_NS;
+      #(span * (0.05 + 0.9 * below(RNG_TEST, 100) / 100.0));
+      offset = int'(pclk_cycle - ended);
+      landed = irq === 1'b1;
+      pulse_presetn(pass % 2 ? between(RNG_TEST, 5, 40) : PRESET_CYCLES);
+
+      // both events, unless the transfer may have landed before presetn
+      read_after_presetn(32'h1, 1'b0, below(RNG_TEST, 3));
+      if (!landed && offset < landing_min) begin
+        ahead++;
+        judge_after($sformatf("presetn %0d pclk cycles after the word of frame %0d", offset, k), 7'h40, 3'b101, 3'b001);
+      end else begin
+        if ((after_value[0] & ~32'h40) != 32'h0 || after_value[1][1] !== 1'b0
+            || after_value[2] !== 32'(frames_since_reset) || irq !== after_value[1][0])
+          fail($sformatf("presetn %0d pclk cycles after the word of frame %0d: ERROR %02h, IRQ_STATUS %0h, FRAMES %0d, irq %b",
+                         offset, k, after_value[0], after_value[1], after_value[2], irq));
+      end
+      note($sformatf("presetn %0d pclk cycles after the word of frame %0d, irq %b: IRQ_STATUS %0h", offset, k, landed,
+                     after_value[1]));
+      if (offset <= last && pass < SWEEP_PASSES) begin
+        covered[pass][offset] = 1'b1;
+        outcome[pass][offset] = (!landed && offset < landing_min) ? "B" : landed ? "A" : "L";
+        if (after_value[1][0] !== 1'b1)
+          outcome[pass][offset] = outcome[pass][offset] + 8'h20;
+      end
+    end
+
+    shown = "";
+    for (int p = 0; p < SWEEP_PASSES; p++) begin
+      shown = {shown, " "};
+      for (int i = 0; i <= last; i++)
+        shown = {shown, string'(outcome[p][i])};
+    end
+    $display("presetn from the end of a frame: offsets 0 to %0d pclk cycles, %0d steps with %0d more at offset %0d, %0d of them before the landing with IRQ_STATUS.done and ERROR.dropped read after the release",
+             last, steps - extra, extra, landing_min - 1, ahead);
+    $display("by pass and offset, B before the landing, L at or before it, A after it, lower case with done read 0:%s",
+             shown);
+    clear_after_presetn();
+  endtask
+
+  // Each round holds presetn across a whole frame, as the rounds above, and
+  // reads STATUS and FRAMES from 0 to 9 pclk cycles after the release. A
+  // read either returns 0, up to one crossing time after the release, or
+  // counts the frame, which ended more than a crossing time before it.
+  localparam int READ_ROUNDS = 10;
+
+  task automatic presetn_read_rounds();
+    bit [31:0] data;
+    bit done;
+    int k;
+    for (int r = 0; r < READ_ROUNDS; r++) begin
+      repeat (20)
+        @(posedge pclk);
+      pclk_phase();
+      note($sformatf("presetn asserted for round %0d", r));
+      presetn = 1'b0;
+      pclk_reset_asserted();
+      repeat (12)
+        @(posedge pclk);
+      k = send_small_frame(-1, 1'b0);
+      wait (frame_done[k]);
+      repeat (12)
+        @(posedge pclk);
+      pclk_phase();
+      release_presetn();
+
+      // status reads in each pclk cycle after the release
+      repeat (r)
+        @(posedge pclk);
+      for (int i = 0; i < 2; i++) begin
+        apb_read((i == r % 2) ? ADDR_STATUS : ADDR_FRAMES, data, done);
+        if (i != r % 2 && data !== 32'h0 && data !== 32'(frames_since_reset))
+          fail($sformatf("FRAMES read %0.1f ns after the presetn release returned %0d, not 0 or %0d, %0.1f ns after frame %0d ended",
+                         apb_sample_time - presetn_release_time, data, frames_since_reset,
+                         apb_sample_time - last_frame_end, k));
+      end
+    end
+    $display("presetn across a frame: %0d rounds with STATUS and FRAMES read from 0 to %0d pclk cycles after the release",
+             READ_ROUNDS, READ_ROUNDS - 1);
+  endtask
+
+  // The runs share their start: a 1 by 1 set committed with both resets and
+  // taken with the first frame, which leaves the streams open.
+  task automatic run_presetn_status();
+    set_t set;
+    int k;
+    cycle_limit = 200000;
+    set = random_set(1, 1);
+    k = plan_frame(1, 1, CONTENT_TEXTURE, 1'b1);
+    push_luma(k);
+    push_field(k);
+    power_up(set);
+    wait_frames(1);
+    check_error(1'b1);
+    if (test_name == "presetn_events")
+      presetn_event_rounds();
+    else if (test_name == "presetn_reads")
+      presetn_read_rounds();
+    else
+      presetn_frame_end_sweep();
+    finish_run();
+  endtask
+
+  //--------------------------------------------------------------------
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -2531,6 +2940,7 @@
       "malformed": begin cycle_limit = 100000; run_malformed(); end
       "apb": begin cycle_limit = 100000; run_apb(); end
       "resets": begin cycle_limit = 600000; run_resets(); end
+      "presetn_events", "presetn_frame_end", "presetn_reads": fork run_presetn_status(); join
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   end
