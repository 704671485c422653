diff --git a/doc/interface.rst b/doc/interface.rst
index 8f9cfcb..c69694c 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -251,7 +251,9 @@ ACQUIRE    peak ≥ ACQ_THRESHOLD                        CONFIRM, hits = 0,
                                                        o = o + (m >> 1) - (L >> 2) (modulo 4,096)
 ACQUIRE    otherwise                                   o = o + P·L/2 (56 at L = 8)
 CONFIRM    hit (peak ≥ TRK_THRESHOLD and no edge)      hits + 1, TRACK with misses = 0 and wrap
-                                                       count 0 when hits reach SEQUENCE[3:0]
+                                                       count 0 when hits reach SEQUENCE[3:0];
+                                                       the estimate that enters TRACK reports
+                                                       to the loop without a hit
 CONFIRM    otherwise                                   ACQUIRE, o unchanged
 TRACK      hit                                         misses = 0, the estimate goes to the loop
 TRACK      otherwise                                   misses + 1, ACQUIRE when they reach
@@ -295,12 +297,18 @@ such wrap slips one symbol and counts one slip. A φ still outside 0 to 511 is
 clamped to that range. The new phase word is W = φ\ :sub:`k`\ [8:1], and it is
 sent to both interpolators of the subcarrier.
 
-A period of the loop ends when every subcarrier in TRACK has reported an
-estimate (hit or miss) since the last period ended, and at least one has. The
-check is made only in cycle t\ :sub:`e` + 2 of an estimate of any subcarrier
-(one that arrives in IDLE too, which is not itself a report), against the
-states and reported flags held in that cycle, and it clears the reported flags
-and the sums. A subcarrier that leaves TRACK keeps its reported flag until the
+A period of the loop ends when every subcarrier in TRACK has reported since
+the last period ended, and at least one subcarrier has reported. A report is
+an estimate taken in TRACK (hit or miss), or the estimate with which a
+subcarrier enters TRACK from CONFIRM. The entering estimate reports no hit and
+no error, so it adds nothing to n or E and makes no phase word, but the
+period in progress no longer waits for the subcarrier's first TRACK window.
+The check is made in cycle t\ :sub:`e` + 2 of an estimate of any subcarrier
+(one that arrives in IDLE too, which is not itself a report), and in the first
+cycle in which a subcarrier that was in TRACK holds IDLE because its ENABLE
+was cleared. When both fall in one cycle they are one check. It is made
+against the states and reported flags held in that cycle, and it clears the
+reported flags and the sums. A subcarrier that leaves TRACK keeps its reported flag until the
 period ends. With
 n ≥ 1 hits in the period, whose errors sum to E:
 
@@ -316,6 +324,47 @@ after reset. n counts at most to 8 and R\ :sub:`8` serves beyond. A tuning
 transfer of T is then due. A period with misses only ends without an update. Hit errors and counts of a subcarrier that reports twice in a period
 are summed twice.
 
+Period length
+~~~~~~~~~~~~~
+
+Let F = 4,096 sample beats (the pilot period) and S = (L/2 - 1) >>> 1, the
+largest step by which a miss at the upper edge of its lags moves a TRACK
+window later (1 symbol at L = 8). A miss at the lower edge moves it earlier.
+With continuous sample beats, and while at least one subcarrier stays in
+TRACK, consecutive period ends are at most F + S sample beats apart, also
+while other subcarriers enter or leave TRACK. When every TRACK window hits, no
+offset moves and the bound is F.
+
+The bound follows from the rule above. Every estimate of a CONFIRM or TRACK
+window is counted the same number of cycles after the window's last beat, so
+reports are ordered as the last beats of their windows. Take a period that
+ends with the report of a window whose last beat is b. Each subcarrier that is
+in TRACK at that end has reported in the period, from a window that ended at
+or before b, and its next window ends at most F + S beats after that one. A
+subcarrier that enters TRACK later has reported by entering. One that leaves
+TRACK by a miss has reported, and one that leaves because its ENABLE was
+cleared makes a check of its own. So by the report of the window that ends at
+b + F + S, every subcarrier then in TRACK has reported, and the period ends at
+that check or earlier.
+
+A period without a hit ends without an update and without a transfer. A
+period with at least one hit makes its transfer due in t\ :sub:`e` + 6 (see
+below), and the request rises in the next cycle unless the previous handshake
+is still outstanding. With tune_ack following each edge of tune_req within one
+refclk cycle, a handshake takes about 12 refclk cycles (82 clk cycles), and
+every handshake must end within one pilot period for the bound below. The
+request reaches tune_req on the third refclk edge after it rises, more than
+two and at most three refclk periods later, so the waits of two requests
+differ by less than one refclk period (6.8 clk cycles). At the port the
+transfers of two consecutive periods that each hold a hit are therefore at
+most F + S + 7 sample beats apart. At L = 8 that is 4,104 sample beats, and
+4,103 when every TRACK window hits. The waits differ by almost a whole
+refclk period when a refclk edge falls just after the earlier request and the
+refclk edges move against clk by only a small part of a refclk period over
+the cycles between the requests, so that the later request rises just after
+an edge. When tune_ack answers later, the next transfer waits until the open
+handshake ends (Tuning handshake, below), and the bound does not hold.
+
 Schedule of an estimate
 ~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -400,8 +449,13 @@ side an acknowledge, each crossing through a two-flop synchronizer:
 
 - clk side, idle (request low, synchronized acknowledge low) with a transfer
   due: the word register takes the latest T, the request rises and the due
-  flag clears. A transfer that becomes due while one is outstanding waits, and
-  the later T overwrites the earlier one.
+  flag clears. A transfer that becomes due while one is outstanding, as with
+  a late tune_ack, waits, and it is sent as soon as the clk side is idle
+  again. If a later period updates T first, the later T overwrites the
+  waiting one, which is then never sent. A launch in the cycle before a new
+  T is held takes the earlier T, and the new one goes in the next handshake.
+  Each handshake thus carries the latest T, and no T is sent twice except
+  after a refclk reset (below).
 - clk side, request high and synchronized acknowledge high: the request falls.
 - refclk side, idle and synchronized request high: tune_word takes the word
   register and tune_req rises.
@@ -427,8 +481,9 @@ A reset of the clk domain alone:
   first beat accepted is the one at port cycle r + 2, where r is the first
   cycle in which rst_n is high;
 - returns every configuration register, state, counter, delay line and the
-  frame counter to its reset value, and drops the windows, passes and
-  estimates in flight;
+  frame counter to its reset value, drops the windows, passes and
+  estimates in flight, and clears the loop's reported flags and the sums n
+  and E of the period in progress;
 - holds the output low (m_axis_tvalid, m_axis_tuser and m_axis_tdata) from
   cycle a + 3, where a is the first cycle in which rst_n is low, through
   cycle r + 12, so the slots of the beats dropped in reset carry nothing;
diff --git a/doc/spec.rst b/doc/spec.rst
index 1049d3f..200864b 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -6,7 +6,9 @@ symbol-rate stages of the coherent access modem DSP. It takes the eight
 digital subcarriers at two samples per symbol, finds the pilot of each
 subcarrier, and resamples both polarizations of every subcarrier to one symbol
 per clock at the symbol centre. It also sends a 24-bit tuning word to the
-sample-clock synthesizer once every pilot period.
+sample-clock synthesizer once in every pilot period in which a tracked
+subcarrier hits, also while other subcarriers enter or leave tracking (within
+the bound of the interface document's Period length).
 
 The bank runs on clk at 1.0625 GHz (941.2 ps) at the slow corner (SS, 0.63 V,
 100 °C) on ASAP7. refclk at 156.25 MHz serves only the tuning handshake. The
diff --git a/model/trb_model.sv b/model/trb_model.sv
index 11a2f45..f4ec9ea 100644
--- a/model/trb_model.sv
+++ b/model/trb_model.sv
@@ -50,6 +50,7 @@ module trb_model
   localparam int REPORT_NONE = 0;
   localparam int REPORT_MISS = 1;
   localparam int REPORT_HIT = 2;
+  localparam int REPORT_ENTRY = 3;
 
   assign scan_out = '0;
 
@@ -139,6 +140,9 @@ module trb_model
   logic reported [SUBCARRIERS];
   int error_sum;
   int hit_count;
+  logic [1:0] state_held [SUBCARRIERS];
+  logic exit_check_valid;
+  logic [63:0] exit_check_cycle;
 
   // loop state
   int theta;
@@ -285,6 +289,7 @@ module trb_model
     beat_count = 0;
     error_sum = 0;
     hit_count = 0;
+    exit_check_valid = 1'b0;
     // Start theta and the integrator at zero, for want of stated reset values.
     theta = 0;
     mean_error = 0;
@@ -610,6 +615,12 @@ module trb_model
       end
     end
 
+    // check on leaving TRACK by ENABLE
+    if (exit_check_valid && exit_check_cycle == cycle) begin
+      check = 1'b1;
+      exit_check_valid = 1'b0;
+    end
+
     // end the period
     if (check) begin
       logic complete;
@@ -759,6 +770,7 @@ module trb_model
                   state[k] = ST_TRACK;
                   misses[k] = 0;
                   wraps[k] = 0;
+                  report_kind[k] = REPORT_ENTRY;
                 end
               end else begin
                 state[k] = ST_ACQUIRE;
@@ -804,6 +816,12 @@ module trb_model
               // Drop a window that is armed but not started, and let a started
               // one run to its estimate, which is then ignored.
               if (!lane[32]) begin
+                // Check the period in the first IDLE cycle of a subcarrier that
+                // was in TRACK as the cycle began, before any decision of it.
+                if (state_held[k] == ST_TRACK) begin
+                  exit_check_valid = 1'b1;
+                  exit_check_cycle = cycle + 1;
+                end
                 state[k] = ST_IDLE;
                 armed[k] = 1'b0;
                 if (window_stage[k] != STAGE_NONE) window_ignored[k] = 1'b1;
@@ -896,6 +914,7 @@ module trb_model
       run_loop();
       raise_status();
       apply_loop();
+      for (int k = 0; k < SUBCARRIERS; k++) state_held[k] = state[k];
       decide();
       apply_configuration();
     end
diff --git a/rtl/trb_acquisition.sv b/rtl/trb_acquisition.sv
index 634b47b..b582ae4 100644
--- a/rtl/trb_acquisition.sv
+++ b/rtl/trb_acquisition.sv
@@ -58,6 +58,7 @@ module trb_acquisition
   assign misses_needed = track_misses == 4'd0 ? 4'd1 : track_misses;
 
   logic [7:0]       estimate_arrived;
+  logic [7:0]       track_left;
   logic [7:0][11:0] hit_error;
 
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
@@ -234,18 +235,20 @@ module trb_acquisition
     end
 
     // Report to the loop
+    // The estimate that enters TRACK reports too, without a hit, so that the
+    // period in progress does not wait for the subcarrier's first TRACK window.
     always_ff @(posedge clk) begin
       if (!rst_n)
         report_valid[lane] <= 1'b0;
       else
-        report_valid[lane] <= taken && state_q == ST_TRACK;
+        report_valid[lane] <= (taken && state_q == ST_TRACK) || track_start[lane];
     end
 
     // Zero the error of every report but a TRACK hit
     assign hit_error[lane] = taken && state_q == ST_TRACK && hit ? error : '0;
 
     always_ff @(posedge clk) begin
-      report_hit[lane] <= hit;
+      report_hit[lane] <= hit && state_q == ST_TRACK;
       report_error[lane] <= hit_error[lane];
     end
 
@@ -253,6 +256,7 @@ module trb_acquisition
     assign estimate_peak[lane] = peak;
     assign track_start[lane] = taken && state_q == ST_CONFIRM && hit && confirmed;
     assign estimate_arrived[lane] = est_valid_q & in_flight;
+    assign track_left[lane] = state_q == ST_TRACK && !enable_lane;
     assign state[lane] = state_q;
     assign offset[lane] = offset_q;
     assign armed[lane] = armed_q;
@@ -336,11 +340,13 @@ module trb_acquisition
   end
 
   // Trigger the period check in the cycle after the decision
+  // A subcarrier that ENABLE takes out of TRACK triggers one too, since the
+  // period may be waiting for it alone.
   always_ff @(posedge clk) begin
     if (!rst_n)
       report_cycle <= 1'b0;
     else
-      report_cycle <= |estimate_arrived;
+      report_cycle <= (|estimate_arrived) || (|track_left);
   end
 
 endmodule
diff --git a/tb/trb_tb.sv b/tb/trb_tb.sv
index 858df90..676440b 100644
--- a/tb/trb_tb.sv
+++ b/tb/trb_tb.sv
@@ -36,9 +36,23 @@ module trb_tb;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // A run can ask for a rising edge of refclk at ref_align_ns. The next low phase is then lengthened by less than one
+  // refclk period, which moves the phase of every later edge and keeps the period.
+  real ref_align_ns = -1.0;
+
   initial begin
+    real half;
+    real lead;
     #(REF_OFFSET_NS);
-    forever #(REF_PERIOD_NS / 2.0) refclk = ~refclk;
+    forever begin
+      half = REF_PERIOD_NS / 2.0;
+      if (!refclk && ref_align_ns >= $realtime + half) begin
+        lead = ref_align_ns - $realtime - half;
+        half += lead - REF_PERIOD_NS * $floor(lead / REF_PERIOD_NS);
+        ref_align_ns = -1.0;
+      end
+      #(half) refclk = ~refclk;
+    end
   end
 
   always @(posedge clk)
@@ -47,6 +61,26 @@ module trb_tb;
   always @(posedge refclk)
     ref_cycle++;
 
+  // times of the clock edges
+  realtime clk_rise_ns = 0.0;
+  realtime clk_period_run_ns = 0.0;
+  int clk_rise_cycle = -1;
+  realtime ref_rise_ns = 0.0;
+
+  always @(posedge clk) begin
+    clk_period_run_ns = $realtime - clk_rise_ns;
+    clk_rise_ns = $realtime;
+    clk_rise_cycle++;
+  end
+
+  always @(posedge refclk)
+    ref_rise_ns = $realtime;
+
+  // time of the clk edge that starts a cycle
+  function automatic real cycle_start_ns(int at);
+    return clk_rise_ns + (at - clk_rise_cycle) * clk_period_run_ns;
+  endfunction
+
   // ports
   logic rst_n = 1'b0;
   logic ref_rst_n = 1'b0;
@@ -117,6 +151,7 @@ module trb_tb;
       return;
     failed = 1'b1;
     $display("cycle %0d: error: %s", cycle, message);
+    show_tune_interval();
     $display("BENCH FAIL");
     $error("%s", message);
     $finish;
@@ -364,6 +399,16 @@ module trb_tb;
   int hits_since_transfer = 0;
   int hit_tune_base = 32'h800000;
 
+  // periods of the loop
+  bit period_reported [LANES];
+  int period_hits = 0;
+  bit period_check = 1'b0;
+  int period_end_cycle = -1;
+  int period_end_lane = -1;
+  int periods_with_hit = 0;
+  int report_lane = -1;
+  int track_exit_cycle = -1;
+
   // phase words seen at the outputs
   logic [255:0] phase_set [LANES];
   int checked_beat [LANES];
@@ -409,6 +454,31 @@ module trb_tb;
   int packets = 0;
   int replies = 0;
 
+  // The tuning interval counts sample beats between the transfers of consecutive periods that each hold a hit. A
+  // period without a hit, a time with no subcarrier in TRACK or a handshake held open by the run starts the count again.
+  localparam int TUNE_INTERVAL_BOUND = 4104;
+  bit interval_check = 1'b0;
+  bit interval_shown = 1'b0;
+  bit interval_paused = 1'b0;
+  int interval_last_beat = -1;
+  int tune_interval_last = -1;
+  int tune_interval_max = -1;
+  realtime transfer_rise_ns = 0.0;
+
+  // tuning words of the periods with a hit, in order, with the model's T of each
+  localparam int WORD_UNREAD = 0;
+  localparam int WORD_DUE = 1;
+  localparam int WORD_SENT = 2;
+  localparam int WORD_REPLACED = 3;
+  bit word_check = 1'b0;
+  int word_end [$];
+  int word_value [$];
+  int word_state [$];
+  int words_sent = 0;
+  int words_held = 0;
+  int words_replaced = 0;
+  int ack_fall_cycle = -1;
+
   initial begin
     for (int lane = 0; lane < LANES; lane++) begin
       tx_pilot[lane] = 1'b0;
@@ -482,6 +552,11 @@ module trb_tb;
     reg_sequence = 32'h32;
     pending_cycle = -1;
     pending_latest = -1;
+    for (int lane = 0; lane < LANES; lane++)
+      period_reported[lane] = 1'b0;
+    period_hits = 0;
+    period_check = 1'b0;
+    interval_last_beat = -1;
     // A request raised before the reset is kept until its acknowledge returns, so its word may still rise at the port.
     hits_since_transfer = (hits_since_transfer > 0 && last_hit_estimate + 7 < cycle - 1) ? 1 : 0;
   endfunction
@@ -667,6 +742,13 @@ module trb_tb;
         window_seed_y[lane] = pass_seed_y[lane];
       end
 
+    // end the period
+    if (period_check)
+      check_period();
+    if (track_mask() == '0)
+      interval_last_beat = -1;
+    read_period_words();
+
     // windows and phase words
     if (input_taken[slot] && input_kind[slot] == KIND_SAMPLE) begin
       for (int lane = 0; lane < LANES; lane++) begin
@@ -680,6 +762,65 @@ module trb_tb;
     record_states();
   endfunction
 
+  function automatic logic [7:0] track_mask();
+    logic [7:0] mask;
+    for (int lane = 0; lane < LANES; lane++)
+      mask[lane] = (sequence_state[lane] == int'(ST_TRACK));
+    return mask;
+  endfunction
+
+  function automatic logic [7:0] reported_mask();
+    logic [7:0] mask;
+    for (int lane = 0; lane < LANES; lane++)
+      mask[lane] = period_reported[lane];
+    return mask;
+  endfunction
+
+  // Check against the states held in this cycle, after its decisions and register writes.
+  function automatic void check_period();
+    period_check = 1'b0;
+    if (reported_mask() == '0 || (track_mask() & ~reported_mask()) != '0)
+      return;
+    $display("cycle %0d: period ends, %0d hits, reports from subcarriers %08b", cycle, period_hits, reported_mask());
+    period_end_cycle = cycle;
+    period_end_lane = report_lane;
+    if (period_hits == 0)
+      interval_last_beat = -1;
+    else
+      periods_with_hit++;
+    if (word_check && period_hits > 0) begin
+      if (dut_tune_req || tune_ack)
+        $display("cycle %0d: the period's tuning word waits for the handshake in progress", cycle);
+      word_end.push_back(cycle);
+      word_value.push_back(0);
+      word_state.push_back(WORD_UNREAD);
+    end
+    for (int lane = 0; lane < LANES; lane++)
+      period_reported[lane] = 1'b0;
+    period_hits = 0;
+  endfunction
+
+  // T of a period stands in the model from t_e + 6, four cycles after the period ends.
+  function automatic void read_period_words();
+    for (int index = 0; index < word_end.size(); index++)
+      if (word_state[index] == WORD_UNREAD && cycle >= word_end[index] + 8) begin
+        word_value[index] = model.tune_value;
+        word_state[index] = WORD_DUE;
+      end
+  endfunction
+
+  // the one TRACK subcarrier that the period in progress waits for, or -1
+  function automatic int period_waits_for();
+    logic [7:0] waiting;
+    if (reported_mask() == '0)
+      return -1;
+    waiting = track_mask() & ~reported_mask();
+    for (int lane = 0; lane < LANES; lane++)
+      if (waiting == 8'(1 << lane))
+        return lane;
+    return -1;
+  endfunction
+
   function automatic void record_states();
     for (int lane = 0; lane < LANES; lane++) begin
       state_ring[lane][cycle & (CYCLES - 1)] = sequence_state[lane];
@@ -704,6 +845,11 @@ module trb_tb;
       status_event(cycle);
       $display("cycle %0d: subcarrier %0d IDLE -> ACQUIRE at window offset %0d", cycle, lane, sequence_offset[lane]);
     end else if (!enable && sequence_state[lane] != int'(ST_IDLE)) begin
+      // The check follows the state held in the cycle before, ahead of a decision that falls in this one.
+      if (state_ring[lane][(cycle - 1) & (CYCLES - 1)] == int'(ST_TRACK)) begin
+        period_check = 1'b1;
+        track_exit_cycle = cycle;
+      end
       sequence_state[lane] = int'(ST_IDLE);
       window_armed[lane] = 1'b0;
       previous_hit_beat[lane] = -1;
@@ -833,6 +979,7 @@ module trb_tb;
     int previous_offset;
     int needed;
     window_outstanding[lane] = 1'b0;
+    period_check = 1'b1;
     if (window_stale[lane] || sequence_state[lane] == int'(ST_IDLE)) begin
       window_stale[lane] = 1'b0;
       window_armed[lane] = (sequence_state[lane] != int'(ST_IDLE));
@@ -865,6 +1012,8 @@ module trb_tb;
             sequence_state[lane] = int'(ST_TRACK);
             sequence_misses[lane] = 0;
             lane_wraps[lane] = 0;
+            period_reported[lane] = 1'b1;
+            report_lane = lane;
           end
         end else begin
           sequence_state[lane] = int'(ST_ACQUIRE);
@@ -873,9 +1022,12 @@ module trb_tb;
       default: begin
         estimate_threshold[lane] = reg_trk_threshold;
         needed = ((reg_sequence >> 4) & 15) == 0 ? 1 : ((reg_sequence >> 4) & 15);
+        period_reported[lane] = 1'b1;
+        report_lane = lane;
         if (hit && lag > 0 && lag < LAGS - 1) begin
           sequence_misses[lane] = 0;
           apply_error[lane] = error;
+          period_hits++;
           track_hit(lane);
         end else begin
           // An update interval spans only windows that the stimulus lets hit.
@@ -1345,6 +1497,11 @@ module trb_tb;
         end
         last_transfer_beat = tx_count;
         $display("cycle %0d: tuning word %06h", cycle, dut_tune_word);
+        transfer_rise_ns = ref_rise_ns;
+        if (interval_check)
+          measure_tune_interval();
+        if (word_check)
+          check_word_order();
       end
       last_word = dut_tune_word;
       have_word = 1'b1;
@@ -1354,6 +1511,82 @@ module trb_tb;
     prev_word = dut_tune_word;
   endfunction
 
+  function automatic void measure_tune_interval();
+    int interval;
+    if (interval_paused) begin
+      interval_last_beat = -1;
+      return;
+    end
+    if (interval_last_beat >= 0) begin
+      interval = tx_count - interval_last_beat;
+      tune_interval_last = interval;
+      if (interval > tune_interval_max)
+        tune_interval_max = interval;
+      $display("cycle %0d: %0d sample beats since the last tuning transfer", cycle, interval);
+      if (interval > TUNE_INTERVAL_BOUND)
+        fail($sformatf("tuning transfers of consecutive periods with a hit %0d sample beats apart, the bound is %0d",
+                       interval, TUNE_INTERVAL_BOUND));
+    end
+    interval_last_beat = tx_count;
+  endfunction
+
+  // A new transfer carries T of the latest period that was due at its launch. A period that ended 30 cycles or more
+  // before tune_req is seen to rise was due then, and one that ended 17 to 29 cycles before may have been. Older words
+  // still due were replaced while the previous handshake was open, so the replacing period must have ended within
+  // 30 cycles after that handshake's acknowledge fell.
+  function automatic void check_word_order();
+    int latest;
+    int newest;
+    int chosen;
+    latest = -1;
+    newest = -1;
+    for (int index = 0; index < word_end.size(); index++)
+      if (word_state[index] == WORD_DUE) begin
+        if (word_end[index] <= cycle - 30)
+          latest = index;
+        if (word_end[index] <= cycle - 17)
+          newest = index;
+      end
+    if (newest < 0)
+      fail($sformatf("tuning word %06h rises with no period's word due", dut_tune_word));
+    chosen = (latest >= 0 && int'(dut_tune_word) == word_value[latest]) ? latest : newest;
+    if (int'(dut_tune_word) != word_value[chosen])
+      fail($sformatf("tuning word %06h, but T of the latest period with a hit (ended in cycle %0d) is %06h",
+                     dut_tune_word, word_end[chosen], word_value[chosen]));
+    for (int index = 0; index < chosen; index++)
+      if (word_state[index] == WORD_DUE) begin
+        if (ack_fall_cycle < 0 || word_end[chosen] > ack_fall_cycle + 30)
+          fail($sformatf("T %06h of the period that ended in cycle %0d was never sent, and no handshake was open when the next period ended",
+                         word_value[index], word_end[index]));
+        word_state[index] = WORD_REPLACED;
+        words_replaced++;
+        $display("cycle %0d: T %06h of the period that ended in cycle %0d was replaced by a later period's", cycle,
+                 word_value[index], word_end[index]);
+      end
+    word_state[chosen] = WORD_SENT;
+    words_sent++;
+    if (ack_fall_cycle >= 0 && word_end[chosen] < ack_fall_cycle) begin
+      words_held++;
+      $display("cycle %0d: T of the period that ended in cycle %0d was held until the handshake before it ended in cycle %0d",
+               cycle, word_end[chosen], ack_fall_cycle);
+    end
+  endfunction
+
+  function automatic void check_words_sent();
+    for (int index = 0; index < word_end.size(); index++)
+      if (word_state[index] == WORD_DUE && word_end[index] < cycle - 200 && !dut_tune_req && !tune_ack)
+        fail($sformatf("T %06h of the period that ended in cycle %0d was never sent", word_value[index], word_end[index]));
+    $display("trb_tb: %0d periods with a hit, %0d of their words sent (%0d held for an open handshake), %0d replaced by a later one",
+             word_end.size(), words_sent, words_held, words_replaced);
+  endfunction
+
+  function automatic void show_tune_interval();
+    if (!interval_check || interval_shown || tune_interval_max < 0)
+      return;
+    $display("FIGURE tune_interval_symbols %0d", tune_interval_max);
+    interval_shown = 1'b1;
+  endfunction
+
   // The synthesizer answers four-phase, a few refclk cycles after each edge of tune_req.
   function automatic void drive_refclk_side();
     bit leaving_reset;
@@ -1383,6 +1616,7 @@ module trb_tb;
       if (release_after_reset && leaving_reset) begin
         tune_ack = 1'b0;
         ack_falls++;
+        ack_fall_cycle = cycle;
         release_after_reset = 1'b0;
         release_hold = 1'b0;
         responder_wait = 0;
@@ -1391,6 +1625,7 @@ module trb_tb;
         if (responder_wait >= release_delay) begin
           tune_ack = 1'b0;
           ack_falls++;
+          ack_fall_cycle = cycle;
           responder_wait = 0;
           if (ref_reset_on_release > 0) begin
             start_ref_reset(ref_reset_on_release);
@@ -1590,12 +1825,17 @@ module trb_tb;
 
   // Pilots near the end of the search range, found from a few windows before them. Subcarrier 6 finds its pilot at
   // the last lags of its first window. The low acquisition threshold lets subcarrier 2 take the quarter peak of a
-  // pilot one sample past its first window.
+  // pilot one sample past its first window. Subcarrier 5 tracks first, and the others enter TRACK about half a period
+  // after its reports, so each period ends with its report. The run then goes on to entries into TRACK and exits
+  // from it within single periods, an edge miss and a late tune_ack, and measures the interval of the tuning transfers
+  // throughout. Every tuning word is checked against T of its period in the model.
   task automatic run_acquire();
     int phase [LANES] = '{4032, 4095, 4064, 4070, 30, 2000, 4033, 4050};
     int ahead [LANES] = '{2 * ACQ_STEP + 20, ACQ_STEP + 7, ACQ_STEP, 3 * ACQ_STEP - 6, 126, 10, ACQ_STEP - 1, 2 * ACQ_STEP - 10};
     int delay [LANES] = '{8, 0, 0, 12, 4, 20, 0, 16};
     cycle_limit = 23000;
+    interval_check = 1'b1;
+    word_check = 1'b1;
     for (int lane = 0; lane < LANES; lane++) begin
       tx_pilot[lane] = 1'b1;
       tx_phase[lane] = phase[lane];
@@ -1620,6 +1860,201 @@ module trb_tb;
     wait_states(8'hff, int'(ST_TRACK));
     wait_cycles(100);
     read_status();
+    run_acquire_entries();
+    run_acquire_edge();
+    run_acquire_late_ack();
+  endtask
+
+  // Subcarriers 1, 3, 4 and 7 leave TRACK while the period waits for subcarrier 5 alone, and acquire again on moved
+  // pilots. Three periods later subcarrier 3 enters TRACK before the reports of subcarriers 0, 2 and 6, subcarrier 7
+  // among them and subcarrier 1 after them, all ahead of the report of subcarrier 5 that ends the period. Subcarrier
+  // 4 searches one window more and enters in the next period. Last, subcarrier 5 is disabled with no estimate in
+  // flight while the period waits for it alone, which must end the period in its first IDLE cycle.
+  task automatic run_acquire_entries();
+    logic [7:0] moved;
+    int transfers;
+    moved = 8'h9a;
+    cycle_limit = cycle + 28000;
+
+    // leave TRACK after the reports of the period
+    $display("cycle %0d: subcarriers 1, 3, 4 and 7 leave TRACK once the period waits for subcarrier 5 alone", cycle);
+    while (period_waits_for() != 5)
+      @(posedge clk);
+    for (int lane = 0; lane < LANES; lane++)
+      lane_value[lane] = 0;
+    write_lanes(REG_ENABLE, moved);
+    wait_queue();
+    wait_cycles(4);
+    if (period_end_cycle == track_exit_cycle)
+      fail("the period must go on waiting for subcarrier 5 when other subcarriers leave TRACK");
+
+    // move the pilots of the next search
+    // Pilots are placed by the number of symbols from the pilot of subcarrier 5, so that the entries fall at the same
+    // distance from its reports.
+    tx_phase[3] = tx_phase[5] + 1000;
+    tx_phase[4] = tx_phase[5] + 1500;
+    tx_phase[1] = tx_phase[5] + 3000;
+
+    // Start the search after the first windows of this period would have begun, so that every search starts in the next.
+    wait_cycles(900);
+    for (int lane = 0; lane < LANES; lane++)
+      lane_value[lane] = frame_of(tx_phase[lane] - tx_offset - (lane == 4 ? ACQ_STEP + 20 : 20));
+    write_lanes(REG_ACQ_START, moved);
+    for (int lane = 0; lane < LANES; lane++)
+      lane_value[lane] = 1;
+    write_lanes(REG_ENABLE, moved);
+    wait_states(8'h8a, int'(ST_TRACK));
+    wait_states(8'h10, int'(ST_TRACK));
+
+    // disable the subcarrier that the period waits for
+    while (!(period_waits_for() == 5 && window_armed[5] && !window_capturing[5] && !window_outstanding[5]))
+      @(posedge clk);
+    $display("cycle %0d: the period waits for subcarrier 5 alone, which is disabled", cycle);
+    transfers = new_transfers;
+    config_new();
+    config_write(5, REG_ENABLE, 0);
+    config_push();
+    wait_queue();
+    wait_cycles(4);
+    if (period_end_cycle != track_exit_cycle)
+      fail("the period must end in the first IDLE cycle of subcarrier 5");
+    wait_transfers(transfers + 1);
+    if (cycle > track_exit_cycle + 120)
+      fail($sformatf("the tuning transfer of the period that ended when subcarrier 5 left TRACK comes %0d cycles after it",
+                     cycle - track_exit_cycle));
+
+    // one more period of the remaining subcarriers
+    wait_transfers(transfers + 2);
+    wait_cycles(100);
+    read_status();
+  endtask
+
+  // The subcarrier whose report ends each period finds its pilot one sample past its last lag, so its window moves
+  // one beat later at the edge miss while the others hit. The period after the miss then ends with the report of the
+  // moved window, and the transfers of the two periods are at most F + S + 7 sample beats apart.
+  //
+  // The run also gives the two handshakes their largest difference. The request rises in t_e + 7, five cycles after
+  // the period check, and tune_req rises on the third refclk edge after it. A refclk edge is placed half the slip after
+  // the first request, where the slip is how far refclk edges move against clk over F + S cycles (0.174 ns with clk at
+  // 942 ps, since the half period of 0.4706 ns is rounded to the picosecond). The second request then rises just after
+  // a refclk edge and waits almost a whole refclk period longer than the first.
+  localparam real LONGEST_SLIP_NS = 0.2;
+
+  task automatic run_acquire_edge();
+    int lane;
+    int offset;
+    int moved;
+    int transfers;
+    int edge_interval;
+    int first_end;
+    real slip_ns;
+    real first_request_ns;
+    real second_request_ns;
+    real first_rise_ns;
+    real first_wait_ns;
+    real second_wait_ns;
+    lane = period_end_lane;
+    cycle_limit = cycle + 14000;
+    if (lane < 0 || sequence_state[lane] != int'(ST_TRACK) || tx_delay_at(lane, tx_count) >= 32)
+      fail("the edge miss needs a subcarrier in TRACK whose report ends the period and whose pilot has less than half a sample of delay");
+    $display("cycle %0d: subcarrier %0d, whose report ends the period, finds its pilot one sample past its last lag", cycle, lane);
+
+    // move the pilot of the next window
+    while (!(window_armed[lane] && !window_capturing[lane] && !window_outstanding[lane]))
+      @(posedge clk);
+    move_pilot(lane, LAGS / 2);
+    moved = cycle;
+
+    // place a refclk edge just after the first request
+    while (!window_outstanding[lane])
+      @(posedge clk);
+    edge_interval = PERIOD + (LAGS / 2 - 1) / 2;
+    slip_ns = edge_interval * clk_period_run_ns - REF_PERIOD_NS * $floor(edge_interval * clk_period_run_ns / REF_PERIOD_NS);
+    if (slip_ns > LONGEST_SLIP_NS)
+      fail($sformatf("refclk edges move %.3f ns against clk over %0d cycles of %.4f ns, %s", slip_ns, edge_interval,
+                     clk_period_run_ns, "so no refclk phase gives the longest handshake"));
+    first_request_ns = cycle_start_ns(window_estimate_cycle[lane] + 7);
+    ref_align_ns = first_request_ns + slip_ns / 2.0;
+    $display("cycle %0d: refclk phase set for a rising edge %.3f ns after the request of cycle %0d", cycle, slip_ns / 2.0,
+             window_estimate_cycle[lane] + 7);
+
+    // wait for the edge miss and the two transfers after it
+    offset = sequence_offset[lane];
+    while (sequence_offset[lane] == offset)
+      @(posedge clk);
+    if (period_end_cycle <= moved || period_end_lane != lane)
+      fail($sformatf("the period must end with the edge miss of subcarrier %0d", lane));
+    if (ref_align_ns >= 0.0)
+      fail("refclk was not moved before the first request");
+    first_end = period_end_cycle;
+    transfers = new_transfers;
+    wait_transfers(transfers + 1);
+    first_rise_ns = transfer_rise_ns;
+    wait_transfers(transfers + 2);
+    if (period_end_lane != lane)
+      fail($sformatf("the period after the edge miss must end with the report of the moved window of subcarrier %0d", lane));
+    if (period_end_cycle - first_end != edge_interval)
+      fail($sformatf("the periods across the edge miss end %0d cycles apart, not F + S = %0d", period_end_cycle - first_end,
+                     edge_interval));
+
+    // measure both handshakes from their requests
+    second_request_ns = cycle_start_ns(period_end_cycle + 5);
+    first_wait_ns = first_rise_ns - first_request_ns;
+    second_wait_ns = transfer_rise_ns - second_request_ns;
+    $display("cycle %0d: the first refclk edge came %.3f ns after the first request and %.3f ns after the second", cycle,
+             first_wait_ns - 2.0 * REF_PERIOD_NS, second_wait_ns - 2.0 * REF_PERIOD_NS);
+    $display("cycle %0d: tune_req rose %.3f ns and %.3f ns after the requests", cycle, first_wait_ns, second_wait_ns);
+    if (first_wait_ns - 2.0 * REF_PERIOD_NS > slip_ns || second_wait_ns - first_wait_ns < REF_PERIOD_NS - slip_ns - 0.01)
+      fail($sformatf("the second handshake must wait %.3f ns longer than the first, not %.3f ns", REF_PERIOD_NS - slip_ns,
+                     second_wait_ns - first_wait_ns));
+    $display("cycle %0d: transfers across the edge miss %0d sample beats apart with the longest handshake, the bound is %0d",
+             cycle, tune_interval_last, TUNE_INTERVAL_BOUND);
+  endtask
+
+  // tune_ack answers late. The handshake of one transfer stays open across the next period end, whose word must wait
+  // and go as soon as the handshake ends. The handshake of that word then stays open across two period ends, so the
+  // later word replaces the earlier and only it is sent. The transfer bound presumes prompt acknowledges, so the
+  // interval is not measured here.
+  task automatic run_acquire_late_ack();
+    int transfers;
+    int periods;
+    int falls;
+    int held;
+    int replaced;
+    cycle_limit = cycle + 22000;
+    held = words_held;
+    replaced = words_replaced;
+    interval_paused = 1'b1;
+    while (dut_tune_req || tune_ack)
+      @(posedge clk);
+    ack_hold = 1'b1;
+    wait_transfers(new_transfers + 1);
+    for (int ends = 1; ends <= 2; ends++) begin
+      periods = periods_with_hit;
+      $display("cycle %0d: tune_ack held across %0d period ends", cycle, ends);
+      while (periods_with_hit < periods + ends)
+        @(posedge clk);
+
+      // answer 500 cycles after the last of those period ends
+      wait_cycles(500);
+      falls = ack_falls;
+      ack_hold = 1'b0;
+      while (ack_falls == falls)
+        @(posedge clk);
+      ack_hold = (ends == 1);
+      transfers = new_transfers;
+      wait_transfers(transfers + 1);
+      if (cycle > ack_fall_cycle + 60)
+        fail($sformatf("the waiting word rises %0d cycles after tune_ack fell", cycle - ack_fall_cycle));
+    end
+    if (words_held - held != 2 || words_replaced - replaced != 1)
+      fail($sformatf("the late acknowledges must hold two words and replace one, not %0d and %0d", words_held - held,
+                     words_replaced - replaced));
+
+    // one period with a prompt acknowledge
+    wait_transfers(new_transfers + 1);
+    wait_cycles(100);
+    read_status();
   endtask
 
   // Pilots up to 30 symbols apart, and one subcarrier with none that must stay in ACQUIRE. Pilots are full scale
@@ -2208,6 +2643,16 @@ module trb_tb;
       $display("FIGURE update_interval_symbols %0d", update_interval_max);
     if (phase_update_max >= 0)
       $display("FIGURE phase_update_cycles %0d", phase_update_max);
+    if (word_check)
+      check_words_sent();
+    // An interval still open at the end counts too.
+    if (interval_check && interval_last_beat >= 0 && tx_count - interval_last_beat > TUNE_INTERVAL_BOUND) begin
+      if (tx_count - interval_last_beat > tune_interval_max)
+        tune_interval_max = tx_count - interval_last_beat;
+      show_tune_interval();
+      fail($sformatf("no tuning transfer for %0d sample beats after one of a period with a hit", tx_count - interval_last_beat));
+    end
+    show_tune_interval();
     if (!failed) begin
       $display("BENCH PASS");
       $finish;
