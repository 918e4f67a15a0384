Release 1.1 changes to release 1.0's sources, applied by eco/eco.mk to a
copy in build/rel11/src with patch -p1.

--- a/rtl/lorca_ack_rx.sv
+++ b/rtl/lorca_ack_rx.sv
@@ -5,6 +5,7 @@
 module lorca_ack_rx (
   input  logic        clk_fe,
   input  logic        clk_core,
+  input  logic        rst_chip_fe_n,
   input  logic        rst_fe_n,
   input  logic        rst_bridge_fe_n,
   input  logic        rst_bridge_core_n,
@@ -23,6 +24,7 @@
   localparam int POINTER_BITS = DEPTH_BITS + 1;
 
   // Front-end side
+  logic                    aligned;
   logic [3:0]              data_capture;
   logic                    frame_capture;
   logic [1:0]              nibble_index;
@@ -76,18 +78,29 @@
   // Word capture
   // ---------------------------------------------------------------------------
 
-  always_ff @(posedge clk_fe or negedge rst_bridge_fe_n) begin
-    if (!rst_bridge_fe_n) begin
+  // The nibble phase runs through CORE_RESET and FE_RESET, so a run of ack
+  // words stays framed across them. After rst_n the phase is unknown, and
+  // the frame is taken as low until ack_frame has been seen low once.
+  always_ff @(posedge clk_fe or negedge rst_chip_fe_n) begin
+    if (!rst_chip_fe_n) begin
+      aligned <= 1'b0;
+    end else if (!ack_frame) begin
+      aligned <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk_fe or negedge rst_chip_fe_n) begin
+    if (!rst_chip_fe_n) begin
       data_capture <= '0;
       frame_capture <= 1'b0;
     end else begin
       data_capture <= ack_data;
-      frame_capture <= ack_frame;
+      frame_capture <= ack_frame && aligned;
     end
   end
 
-  always_ff @(posedge clk_fe or negedge rst_bridge_fe_n) begin
-    if (!rst_bridge_fe_n) begin
+  always_ff @(posedge clk_fe or negedge rst_chip_fe_n) begin
+    if (!rst_chip_fe_n) begin
       nibble_index <= '0;
       word_high <= '0;
     end else if (frame_capture) begin
--- a/rtl/lorca_core.sv
+++ b/rtl/lorca_core.sv
@@ -494,6 +494,7 @@
   lorca_ack_rx u_ack_rx (
     .clk_fe            (clk_ack_fe),
     .clk_core          (clk_ack_core),
+    .rst_chip_fe_n     (rst_chip_fe_n),
     .rst_fe_n          (rst_fe_n),
     .rst_bridge_fe_n   (rst_bridge_fe_n),
     .rst_bridge_core_n (rst_bridge_core_n),
--- a/rtl/lorca_port_rx.sv
+++ b/rtl/lorca_port_rx.sv
@@ -118,10 +118,12 @@
   // Pad capture
   // ---------------------------------------------------------------------------
 
+  // The frame reads as high from reset, so FRAME_SKIP waits for a frame
+  // in progress at the release to end
   always_ff @(posedge clk_fe or negedge rst_bridge_fe_n) begin
     if (!rst_bridge_fe_n) begin
       data_capture <= 4'h0;
-      frame_capture <= 1'b0;
+      frame_capture <= 1'b1;
     end else begin
       data_capture <= data;
       frame_capture <= frame;
--- a/constraints/lorca_llr_capture.sdc
+++ b/constraints/lorca_llr_capture.sdc
@@ -54,12 +54,10 @@
 # Chip reset
 # ============================================================================
 
-# rst_n has no clock. The zero delay only marks the port as driven, and the
-# bound below replaces every check from it.
-set_input_delay -clock clk_test 0.0 [get_ports rst_n]
-
-# rst_n is asynchronous. Through the test bypass it reaches every reset pin,
-# bounded to one test clock period.
-set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
-# No removal check: the tester releases rst_n with the test clock stopped
-set_false_path -hold -from [get_ports rst_n]
+# The tester changes rst_n with the test clock stopped, 4 to 6 ns after the
+# last edge and at least 14 ns before the next, which is a 4 to 6 ns input
+# delay on the 20 ns test clock. Through the test bypass rst_n reaches
+# every reset pin, so its removal is timed from the last edge and its
+# recovery to the next.
+set_input_delay -clock clk_test -min 4.0 [get_ports rst_n]
+set_input_delay -clock clk_test -max 6.0 [get_ports rst_n]
--- a/model/lorca_ref_pkg.sv
+++ b/model/lorca_ref_pkg.sv
@@ -197,6 +197,9 @@
     bit          ignore_xoff;
     outcome_t    outcome;
 
+    // Outcome certain even next to a reset
+    bit          exact;
+
     function new(int port_number = 0, int tag_value = 0, int payload_length = 1);
       port     = port_number;
       reserved = 3'b000;
@@ -207,6 +210,7 @@
       frame_delta = 0;
       ignore_xoff = 1'b0;
       outcome     = OUTCOME_ACCEPT;
+      exact       = 1'b0;
     endfunction
 
     function logic [15:0] wire_header();
--- a/tb/lorca_tb.sv
+++ b/tb/lorca_tb.sv
@@ -459,6 +459,13 @@
   real          last_nack_delivered;
   int           last_nack_sequence;
 
+  // Run of words sent back to back, apart from the DAQ answers
+  answer_word   ack_run [$];
+  real          ack_run_ends [$];
+  bit           ack_run_break;
+  real          ack_run_break_at;
+  bit           ack_channel_held;
+
   function automatic void ack_enqueue(answer_word word);
     ack_queue.insert(word);
   endfunction
@@ -634,21 +641,31 @@
   endfunction
 
   // Words go out back to back; a forced word stands alone, with the frame
-  // low before and after it
+  // low before and after it. A run takes the channel ahead of the queue and
+  // knows no blackout.
   initial begin
     real        now;
     answer_word word;
+    bit         from_run;
     ack_frame = 1'b0;
     ack_data  = 4'h0;
     ack_busy  = 1'b0;
+    from_run  = 1'b0;
     wait (clocks_on);
     forever begin
       @(negedge clk_fe);
       now = $realtime;
-      if (!ack_busy && !ack_gap && ack_queue.size() > 0) begin
+      if (!ack_busy && !ack_gap && ack_run.size() > 0) begin
+        word       = ack_run.pop_front();
+        from_run   = 1'b1;
+        ack_nibble = 0;
+        ack_busy   = 1'b1;
+      end
+      if (!ack_busy && !ack_gap && !ack_channel_held && ack_queue.size() > 0) begin
         if (ack_queue.front().due <= now &&
             (ack_queue.front().forced ? !ack_previous_frame : !ack_blacked_out(now, now + 4.0 * fe_period))) begin
           word       = ack_queue.pop();
+          from_run   = 1'b0;
           ack_nibble = 0;
           ack_busy   = 1'b1;
         end
@@ -660,8 +677,17 @@
         ack_nibble++;
         if (ack_nibble == word.nibbles) begin
           word.delivered = now + fe_period / 2.0;
-          answer_delivered(word);
-          ack_gap  = word.nibbles != 4 || word.forced;
+          if (from_run) begin
+            ack_run_ends.push_back(word.delivered);
+            if (ack_run_break) begin
+              ack_gap          = 1'b1;
+              ack_run_break    = 1'b0;
+              ack_run_break_at = word.delivered + fe_period;
+            end
+          end else begin
+            answer_delivered(word);
+            ack_gap = word.nibbles != 4 || word.forced;
+          end
           ack_busy = 1'b0;
         end
       end else begin
@@ -989,7 +1015,7 @@
   endfunction
 
   function automatic void job_started(int p, fragment job);
-    job.lossable = port_disturbed(p, job.start_time, job.start_time) || enable_near(p, job.start_time);
+    job.lossable = !job.exact && (port_disturbed(p, job.start_time, job.start_time) || enable_near(p, job.start_time));
     trace($sformatf("port %0d sends tag %h length %0d, outcome %s%s", p, job.tag, job.length, job.outcome.name(),
                     job.lossable ? ", lossable" : ""));
     if (job.outcome == OUTCOME_ACCEPT)
@@ -1016,7 +1042,7 @@
 
   function automatic void job_finished(int p, fragment job);
     bit uncertain;
-    uncertain = job.lossable || port_disturbed(p, job.start_time, job.end_time + 8.0 * fe_period);
+    uncertain = !job.exact && (job.lossable || port_disturbed(p, job.start_time, job.end_time + 8.0 * fe_period));
     if (uncertain)
       job.lossable = 1'b1;
     if (job.outcome == OUTCOME_ACCEPT && !uncertain) begin
@@ -1510,6 +1536,330 @@
   endfunction
 
   // ==========================================================================
+  // Receivers leaving reset in mid-traffic
+  // ==========================================================================
+
+  localparam real RELEASE_WINDOW_NS = 250.0;
+
+  typedef struct {
+    int acks;
+    int nacks;
+    int ignored;
+    int errors;
+  } answer_counts_t;
+
+  task automatic snapshot();
+    spi_write(REG_CONTROL, mirror_control | CONTROL_SNAPSHOT);
+    spi_expect(REG_STATUS, 16'h0001, "(SNAPSHOT_DONE)");
+  endtask
+
+  task automatic answer_counts(output answer_counts_t counts);
+    logic [15:0] value;
+    snapshot();
+    spi_read(REG_ACKS, value);
+    counts.acks = int'(value);
+    spi_read(REG_NACKS, value);
+    counts.nacks = int'(value);
+    spi_read(REG_ACKS_IGNORED, value);
+    counts.ignored = int'(value);
+    spi_read(REG_ACK_ERRORS, value);
+    counts.errors = int'(value);
+  endtask
+
+  task automatic port_counts(int p, output int accepted, output int discarded);
+    logic [15:0] value;
+    spi_read(REG_PORT_ACCEPTED + 7'(p), value);
+    accepted = int'(value);
+    spi_read(REG_PORT_DISCARDED + 7'(p), value);
+    discarded = int'(value);
+  endtask
+
+  // DAQ answers are held while a run owns the channel
+  task automatic ack_channel_take();
+    daq_hold_all = 1'b1;
+    while (ack_queue.size() > 0 || ack_busy)
+      @(negedge clk_fe);
+    ack_channel_held = 1'b1;
+  endtask
+
+  task automatic ack_channel_give();
+    ack_channel_held = 1'b0;
+    daq_hold_all     = 1'b0;
+    daq_release_held($realtime);
+  endtask
+
+  // Queued at a rising edge, so the first nibble is sampled one cycle later.
+  // The numbers lie half the sequence space from base, so a word framed
+  // right is ignored, and a word framed wrongly that passes the CRC-3 can
+  // show in ACKS or NACKS.
+  task automatic ack_run_start(int words, output real first_sample);
+    answer_word word;
+    int         number;
+    bit         nack;
+    number = sequence_add(model.base, SEQUENCE_MODULUS / 2);
+    @(posedge clk_fe);
+    first_sample = $realtime + fe_period;
+    ack_run_ends.delete();
+    ack_run_break_at = -1.0;
+    for (int i = 0; i < words; i++) begin
+      nack = rng.chance(1, 2);
+      word = new(number, nack, 0.0);
+      ack_run.push_back(word);
+      number = sequence_add(number, 1);
+    end
+  endtask
+
+  task automatic ack_run_finish(real first_sample, string where);
+    while (ack_run.size() > 0 || ack_busy)
+      @(negedge clk_fe);
+    if (ack_run_ends.size() == 0 || ack_run_ends[0] - first_sample - 3.0 * fe_period > 0.01 ||
+        ack_run_ends[0] - first_sample - 3.0 * fe_period < -0.01)
+      fail($sformatf("%s: the run did not start on the planned edge", where));
+    for (int i = 1; i < ack_run_ends.size(); i++) begin
+      bit broken;
+      broken = ack_run_break_at > ack_run_ends[i - 1] && ack_run_break_at < ack_run_ends[i];
+      if (ack_run_ends[i] - ack_run_ends[i - 1] > (broken ? 5.0 : 4.0) * fe_period + 0.01)
+        fail($sformatf("%s: ack_frame fell after word %0d of the run", where, i - 1));
+    end
+  endtask
+
+  function automatic void answer_counts_check(string where, answer_counts_t counts, int acks, int nacks,
+                                              int errors, int taken, int taken_low, int taken_high);
+    if (counts.errors != errors)
+      fail($sformatf("%s: ACK_ERRORS is %0d, expected %0d", where, counts.errors, errors));
+    if (counts.acks != acks || counts.nacks != nacks)
+      fail($sformatf("%s: ACKS %0d and NACKS %0d, expected %0d and %0d, so a word framed wrongly was taken",
+                     where, counts.acks, counts.nacks, acks, nacks));
+    if (taken < taken_low || taken > taken_high)
+      fail($sformatf("%s: %0d words of the run taken, expected %0d to %0d", where, taken, taken_low, taken_high));
+    note($sformatf("%s: %0d words of the run taken, %0d to %0d allowed, ACK_ERRORS %0d",
+                   where, taken, taken_low, taken_high, counts.errors));
+  endfunction
+
+  // Back-to-back ack words across CORE_RESET or FE_RESET, with ack_frame high
+  // throughout. Each phase moves both writes one clk_fe cycle later, so the
+  // four phases put the release on each nibble of a word.
+  task automatic ack_run_across_reset(logic [15:0] bits, int phase);
+    string          where;
+    bit             core;
+    answer_counts_t counts_before;
+    answer_counts_t counts_after;
+    real            first_sample;
+    real            set_at;
+    real            clear_at;
+    int             before_set;
+    int             near_set;
+    int             near_clear;
+    int             after_clear;
+    int             taken;
+
+    core  = bits == CONTROL_CORE_RESET;
+    where = core ? "CORE_RESET" : "FE_RESET";
+    where = $sformatf("ack run across %s, phase %0d", where, phase);
+    ack_channel_take();
+    answer_counts(counts_before);
+
+    // Set 3 us into the run, cleared by the next write 2.55 us later
+    ack_run_start(80, first_sample);
+    spi_write_at(REG_CONTROL, bits, first_sample + real'(120 + phase) * fe_period + rng.uniform(0.1, 0.9) * fe_period);
+    set_at = spi_effect;
+    spi_write(REG_CONTROL, 16'h0000);
+    clear_at = spi_effect;
+    ack_run_finish(first_sample, where);
+
+    // Words by the time their last nibble is sampled
+    before_set  = 0;
+    near_set    = 0;
+    near_clear  = 0;
+    after_clear = 0;
+    foreach (ack_run_ends[i]) begin
+      if (ack_run_ends[i] < set_at)
+        before_set++;
+      else if (ack_run_ends[i] < set_at + RELEASE_WINDOW_NS)
+        near_set++;
+      else if (ack_run_ends[i] >= clear_at + RELEASE_WINDOW_NS)
+        after_clear++;
+      else if (ack_run_ends[i] >= clear_at)
+        near_clear++;
+    end
+    if (before_set < 20 || after_clear < 16)
+      fail($sformatf("%s: run of %0d words too short around the reset", where, ack_run_ends.size()));
+
+    // CORE_RESET clears the answer counters and keeps ACK_ERRORS, FE_RESET
+    // keeps the answer counters and clears ACK_ERRORS
+    answer_counts(counts_after);
+    if (core) begin
+      taken = counts_after.ignored;
+      answer_counts_check(where, counts_after, 0, 0, counts_before.errors, taken, after_clear, after_clear + near_clear);
+    end else begin
+      taken = int'(16'(counts_after.ignored - counts_before.ignored));
+      answer_counts_check(where, counts_after, counts_before.acks, counts_before.nacks, 0, taken,
+                          before_set + after_clear, before_set + near_set + near_clear + after_clear);
+    end
+    model.acks_ignored += taken;
+    ack_channel_give();
+  endtask
+
+  // Back-to-back ack words across rst_n and on past the quiet time, with one
+  // low cycle between two words some microseconds after the restart idle
+  // shows. The phase puts the release on a given nibble of a word.
+  task automatic ack_run_across_chip_reset(int phase);
+    string          where;
+    answer_counts_t counts_after;
+    real            first_sample;
+    real            low_time;
+    real            release_at;
+    real            quiet_from;
+    real            quiet_until;
+    int             words;
+    int             near_end;
+    int             late;
+
+    where = $sformatf("ack run across rst_n, phase %0d", phase);
+    ack_channel_take();
+    low_time = rng.uniform(100.0, 400.0);
+    words    = $rtoi((1500.0 + low_time + real'(QUIET_CYCLES) * core_period + 3000.0) / (4.0 * fe_period));
+    ack_run_start(words, first_sample);
+    release_at = first_sample + real'(4 * $rtoi((1000.0 + low_time) / (4.0 * fe_period) + 1.0) + phase) * fe_period +
+                 rng.uniform(0.1, 0.9) * fe_period;
+    wait_until(release_at - low_time);
+    chip_reset(low_time);
+    daq_held.delete();
+
+    wait_until(release_at + rng.uniform(2000.0, 10000.0));
+    while (!daq_restart_idle && $realtime < quiet_end)
+      @(negedge clk_fe);
+    ack_run_break = 1'b1;
+    while (ack_run_break)
+      @(negedge clk_fe);
+    if (ack_run_break_at > quiet_end - 1000.0)
+      fail($sformatf("%s: ack_frame low at %0.1f ns, too close to the end of the quiet time", where, ack_run_break_at));
+    ack_run_finish(first_sample, where);
+
+    // The quiet time is counted in the core domain, which leaves reset up to
+    // 100 ns after rst_n, and a word reaches it one clk_fe cycle and up to
+    // three core cycles after its last nibble. Words ending in this band may
+    // go either way.
+    quiet_from  = quiet_end - 12.0 * core_period;
+    quiet_until = quiet_end + 12.0 * core_period + 2.0 * fe_period;
+    near_end = 0;
+    late     = 0;
+    foreach (ack_run_ends[i]) begin
+      if (ack_run_ends[i] > quiet_until)
+        late++;
+      else if (ack_run_ends[i] >= quiet_from)
+        near_end++;
+    end
+    if (late < 16)
+      fail($sformatf("%s: run ends %0d words after the quiet time", where, late));
+
+    answer_counts(counts_after);
+    answer_counts_check(where, counts_after, 0, 0, 0, counts_after.ignored, late, late + near_end);
+    model.acks_ignored += counts_after.ignored;
+    ack_channel_give();
+  endtask
+
+  // A fragment on port 0 spans the release of a reset and must leave no
+  // trace. The next one follows after a single low cycle, and port 1 starts
+  // one right after the first sample that shows p1_xoff low. Both are taken.
+  task automatic fragment_across_reset(int kind);
+    string   where;
+    fragment spanning;
+    fragment after_frame;
+    fragment after_xoff;
+    bit      auto_before [2];
+    int      accepted [2];
+    int      discarded [2];
+    int      accepted_now;
+    int      discarded_now;
+    real     release_at;
+    real     deadline;
+
+    case (kind)
+      EVENT_FE:   where = "fragment across FE_RESET";
+      EVENT_CORE: where = "fragment across CORE_RESET";
+      default:    where = "fragment across rst_n";
+    endcase
+    for (int p = 0; p < 2; p++) begin
+      auto_before[p] = sender_auto[p];
+      sender_auto[p] = 1'b0;
+    end
+    while (sender_busy[0] || sender_busy[1] || sender_jobs[0].size() > 0 || sender_jobs[1].size() > 0)
+      @(negedge clk_fe);
+
+    // Only CORE_RESET keeps the port counters
+    for (int p = 0; p < 2; p++) begin
+      accepted[p]  = 0;
+      discarded[p] = 0;
+    end
+    if (kind == EVENT_CORE) begin
+      snapshot();
+      for (int p = 0; p < 2; p++)
+        port_counts(p, accepted[p], discarded[p]);
+    end
+
+    spanning = new_fragment(0, MAX_LENGTH);
+    spanning.exact   = 1'b1;
+    spanning.outcome = OUTCOME_IGNORE;
+    after_frame = new_fragment(0, rng.range(1, MAX_LENGTH));
+    after_frame.exact = 1'b1;
+    after_xoff = new_fragment(1, rng.range(1, MAX_LENGTH));
+    after_xoff.exact = 1'b1;
+    send(spanning);
+    send(after_frame);
+    while (spanning.start_time == 0.0)
+      @(negedge clk_fe);
+
+    // Reset set about 1 us or 2.4 us into the 6.5 us frame
+    if (kind == EVENT_CHIP) begin
+      #(1000.0);
+      fork
+        chip_reset(1000.0);
+        begin
+          #(200.0);
+          send(after_xoff);
+        end
+      join
+      release_at = $realtime;
+    end else begin
+      spi_write(REG_CONTROL, (kind == EVENT_FE) ? CONTROL_FE_RESET : CONTROL_CORE_RESET);
+      for (int i = 0; i < 40 && port_xoff[1] !== 1'b1; i++)
+        @(negedge clk_fe);
+      if (port_xoff[1] !== 1'b1)
+        fail($sformatf("%s: p1_xoff low during the reset", where));
+      send(after_xoff);
+      spi_write(REG_CONTROL, 16'h0000);
+      release_at = spi_effect;
+    end
+    if (spanning.end_time != 0.0 ||
+        spanning.start_time + real'(4 * (MAX_LENGTH + 2) - 1) * fe_period < release_at + RELEASE_WINDOW_NS + fe_period)
+      fail($sformatf("%s: the frame ends too soon after the release", where));
+
+    deadline = $realtime + 20000.0;
+    while (after_frame.end_time == 0.0 || after_xoff.end_time == 0.0) begin
+      @(negedge clk_fe);
+      if ($realtime > deadline)
+        fail($sformatf("%s: the fragments after the reset were held back", where));
+    end
+    if (after_frame.start_time - spanning.end_time > 2.0 * fe_period + 0.001)
+      fail($sformatf("%s: p0_xoff held the next fragment back %0.0f ns after the frame fell, %0.0f ns after the release",
+                     where, after_frame.start_time - spanning.end_time - 2.0 * fe_period, spanning.end_time - release_at));
+
+    snapshot();
+    for (int p = 0; p < 2; p++) begin
+      port_counts(p, accepted_now, discarded_now);
+      if (discarded_now != discarded[p])
+        fail($sformatf("%s: PORT_DISCARDED_%0d is %0d, expected %0d", where, p, discarded_now, discarded[p]));
+      if (accepted_now != accepted[p] + 1)
+        fail($sformatf("%s: PORT_ACCEPTED_%0d is %0d, expected %0d", where, p, accepted_now, accepted[p] + 1));
+    end
+    note($sformatf("%s: frame ignored, next fragment %0.0f ns after it, p1 started %0.0f ns after the release",
+                   where, after_frame.start_time - spanning.end_time, after_xoff.start_time - release_at));
+    for (int p = 0; p < 2; p++)
+      sender_auto[p] = auto_before[p];
+  endtask
+
+  // ==========================================================================
   // Run 1: workload
   // ==========================================================================
 
@@ -1590,6 +1940,7 @@
       spi_expect(REG_XOFF_ON, 16'h0070, "(kept through the front-end reset)");
       #(12000.0);
     end
+    fragment_across_reset(EVENT_FE);
     note($sformatf("front-end resets done, %0d cut blocks", cut_blocks));
     drain(100000.0, "front-end resets");
     check_counters("front-end resets");
@@ -1610,6 +1961,7 @@
     if (restart_pending || (epoch_first != sequence_add(core_reset_old_next, WINDOW) &&
                             epoch_first != sequence_add(core_reset_old_next, WINDOW + 1)))
       fail($sformatf("numbering after the core reset starts at %0d, old next %0d", epoch_first, core_reset_old_next));
+    fragment_across_reset(EVENT_CORE);
     drain(100000.0, "core reset");
     check_counters("core reset");
 
@@ -1632,6 +1984,17 @@
     wait_until(quiet_end + 8000.0);
     drain(100000.0, "resets_mid_traffic");
     check_counters("resets_mid_traffic");
+
+    // Fragment across the release of rst_n
+    senders_start(20, 63, 0);
+    sender_auto[4] = 1'b0;
+    #(rng.uniform(2000.0, 4000.0));
+    fragment_across_reset(EVENT_CHIP);
+    #(sck_period);
+    spi_write(REG_TIMEOUT_TICK, 16'd400);
+    wait_until(quiet_end + 4000.0);
+    drain(100000.0, "fragment across rst_n");
+    check_counters("fragment across rst_n");
   endtask
 
   // ==========================================================================
@@ -1669,7 +2032,7 @@
     real     handover_end;
     real     at;
     logic [15:0] kinds [3];
-    watchdog_ns = 2000000.0;
+    watchdog_ns = 2500000.0;
     kinds[0] = CONTROL_FE_RESET;
     kinds[1] = CONTROL_CORE_RESET;
     kinds[2] = CONTROL_FE_RESET | CONTROL_CORE_RESET;
@@ -1741,6 +2104,12 @@
       check_alive($sformatf("chip reset %0d", k));
     end
 
+    // Ack runs across CORE_RESET, one for each nibble phase
+    senders_start(1, 63, 40);
+    for (int phase = 0; phase < 4; phase++)
+      ack_run_across_reset(CONTROL_CORE_RESET, phase);
+    senders_stop();
+
     // Short fragments just after a domain reset, on a clean DAQ
     daq_nack_every = 0;
     handover_after_reset(CONTROL_FE_RESET, "hand-over after FE_RESET");
@@ -2041,7 +2410,7 @@
     real effect_clear;
     int  stale_after;
     logic [15:0] value;
-    watchdog_ns = 500000.0;
+    watchdog_ns = 1000000.0;
     power_on();
     daq_rtt = 10000.0;
     senders_start(1, 63, 0);
@@ -2101,6 +2470,16 @@
     daq_release_held($realtime + 500.0);
     drain(80000.0, "stale_acks");
     check_counters("stale_acks");
+
+    // Ack runs across FE_RESET, one for each nibble phase, then across rst_n
+    daq_rtt = 2000.0;
+    senders_start(1, 63, 40);
+    for (int phase = 0; phase < 4; phase++)
+      ack_run_across_reset(CONTROL_FE_RESET, phase);
+    ack_run_across_chip_reset(0);
+    ack_run_across_chip_reset(2);
+    drain(100000.0, "ack runs");
+    check_counters("ack runs");
   endtask
 
   // ==========================================================================
