diff --git a/doc/interface.rst b/doc/interface.rst
index c69694c..18e5e07 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -308,9 +308,31 @@ The check is made in cycle t\ :sub:`e` + 2 of an estimate of any subcarrier
 cycle in which a subcarrier that was in TRACK holds IDLE because its ENABLE
 was cleared. When both fall in one cycle they are one check. It is made
 against the states and reported flags held in that cycle, and it clears the
-reported flags and the sums. A subcarrier that leaves TRACK keeps its reported flag until the
-period ends. With
-n ≥ 1 hits in the period, whose errors sum to E:
+reported flags and the sums. A subcarrier that leaves TRACK keeps its reported
+flag until the period ends.
+
+Only the first hit of each subcarrier in a period is counted. A TRACK hit
+adds its error to E and one to n when its subcarrier has no counted hit in
+the cycle in which the hit is decided, the cycle before its report. A report
+in the cycle in which a period ends belongs to that period. A hit decided in
+that cycle reports in the next period, and it is judged by the flags of the
+period that ends: it counts in the next period when its subcarrier has no
+counted hit in the period that ends, and otherwise adds nothing to either
+period. A later hit of the subcarrier in the same period adds nothing to n or
+E, but it still makes its phase word. A miss or an entry into TRACK counts no
+hit, so it never takes the place of a later hit. Each subcarrier therefore
+adds at most one error to E, and n is at most 8. Every period that holds a
+hit has a counted hit, unless its only hits were decided in the cycle that
+ended the period before, and such a period ends without an update. The
+counted flags are cleared with the reported flags when a period ends.
+
+Two reports of one subcarrier fall in one period after an edge miss. A miss
+at the lower edge brings the subcarrier's own next window closer (by 2 sample
+beats at L = 8), and a miss at the upper edge can make a period up to S
+sample beats longer than F (see Period length). When every TRACK window hits,
+every hit is counted.
+
+With n ≥ 1 counted hits in the period, whose errors sum to E:
 
 .. math::
 
@@ -320,9 +342,20 @@ n ≥ 1 hits in the period, whose errors sum to E:
    T &\leftarrow \mathrm{usat_{24}}(\mathrm{TUNE\_BASE} + (\bar{e} \ll g_{prop}) + \iota)
 
 in this order, so θ, ι and T use the new ē and T the new ι. θ and ι are 0
-after reset. n counts at most to 8 and R\ :sub:`8` serves beyond. A tuning
-transfer of T is then due. A period with misses only ends without an update. Hit errors and counts of a subcarrier that reports twice in a period
-are summed twice.
+after reset. A tuning transfer of T is then due. A period without a hit ends
+without an update.
+
+The product E·R\ :sub:`n` is exact, and the shift rounds it toward minus
+infinity. Because R\ :sub:`n` is 4,096/n rounded to the nearest integer, ē
+is not always E/n rounded down. At L = 8 it is that value or one less, for
+example ē = 0 for E = 3 with n = 3, and ē = -2 for E = -6 with n = 6. Over
+every sum that n hits can give at L = 8 (E from -224n to 160n), ē lies
+between E/n - 1 and E/n, and this is the bound to which a testbench holds the
+applied ē against the mean of the counted errors. The rounding leaves an
+offset in the loop. Averaged over those sums, ē lies 0.25 (n = 2) to 0.51
+(n = 6) below E/n, and exactly at E/n for n = 1. The integrator settles where
+ē averages zero, so the loop holds the mean error of the hits about half of
+1/64 sample above zero.
 
 Period length
 ~~~~~~~~~~~~~
@@ -482,8 +515,8 @@ A reset of the clk domain alone:
   cycle in which rst_n is high;
 - returns every configuration register, state, counter, delay line and the
   frame counter to its reset value, drops the windows, passes and
-  estimates in flight, and clears the loop's reported flags and the sums n
-  and E of the period in progress;
+  estimates in flight, and clears the loop's reported and counted flags and
+  the sums n and E of the period in progress;
 - holds the output low (m_axis_tvalid, m_axis_tuser and m_axis_tdata) from
   cycle a + 3, where a is the first cycle in which rst_n is low, through
   cycle r + 12, so the slots of the beats dropped in reset carry nothing;
diff --git a/model/trb_model.sv b/model/trb_model.sv
index f4ec9ea..9ac34a3 100644
--- a/model/trb_model.sv
+++ b/model/trb_model.sv
@@ -138,6 +138,8 @@ module trb_model
   int report_kind [SUBCARRIERS];
   int report_error [SUBCARRIERS];
   logic reported [SUBCARRIERS];
+  logic counted [SUBCARRIERS];
+  logic counted_held [SUBCARRIERS];
   int error_sum;
   int hit_count;
   logic [1:0] state_held [SUBCARRIERS];
@@ -255,6 +257,8 @@ module trb_model
       window_words[k] = 0;
       report_valid[k] = 1'b0;
       reported[k] = 1'b0;
+      counted[k] = 1'b0;
+      counted_held[k] = 1'b0;
       phase_word[k] = PHASE_RESET;
       phase_valid[k] = 1'b0;
       slips[k] = 0;
@@ -601,14 +605,23 @@ module trb_model
   task automatic run_loop();
     logic check;
     logic [2:0] slot;
+    logic decided [SUBCARRIERS];
     check = 1'b0;
+
+    // Judge each hit by the counted flags of the cycle before its report
+    decided = counted_held;
+    counted_held = counted;
     for (int k = 0; k < SUBCARRIERS; k++) begin
       if (report_valid[k] && report_cycle[k] == cycle) begin
         check = 1'b1;
+        // Count only the first hit of a subcarrier in the period
         if (report_kind[k] == REPORT_HIT) begin
           phase_from_hit(k, report_error[k]);
-          error_sum += report_error[k];
-          hit_count++;
+          if (!decided[k]) begin
+            error_sum += report_error[k];
+            hit_count++;
+            counted[k] = 1'b1;
+          end
         end
         if (report_kind[k] != REPORT_NONE) reported[k] = 1'b1;
         report_valid[k] = 1'b0;
@@ -640,7 +653,10 @@ module trb_model
           update_count[slot] = hit_count;
         end
         if (trace) $display("model %0d: period ends, %0d hits, error sum %0d", cycle, hit_count, error_sum);
-        for (int k = 0; k < SUBCARRIERS; k++) reported[k] = 1'b0;
+        for (int k = 0; k < SUBCARRIERS; k++) begin
+          reported[k] = 1'b0;
+          counted[k] = 1'b0;
+        end
         error_sum = 0;
         hit_count = 0;
       end
@@ -652,15 +668,7 @@ module trb_model
       int reciprocal;
       int gain_phase, gain_integral, gain_proportional;
       int mean, new_theta, new_integrator, new_tune;
-      int count;
-      count = update_count[slot];
-      // Hold the count at 8, because R has no entry above it and a subcarrier
-      // that reports twice in a period can push the count past eight.
-      if (count > 8) begin
-        $warning("trb_model: %0d hits in one period, R is taken for 8", count);
-        count = 8;
-      end
-      case (count)
+      case (update_count[slot])
         1: reciprocal = 4096;
         2: reciprocal = 2048;
         3: reciprocal = 1365;
diff --git a/rtl/trb_acquisition.sv b/rtl/trb_acquisition.sv
index b582ae4..67df666 100644
--- a/rtl/trb_acquisition.sv
+++ b/rtl/trb_acquisition.sv
@@ -19,6 +19,7 @@ module trb_acquisition
   input  logic [7:0][FRAC_W-1:0]   est_frac,
   input  logic [7:0][PEAK_W-1:0]   est_peak,
   input  logic [7:0]               est_edge,
+  input  logic [7:0]               hit_counts,
   output logic [7:0]               armed,
   output logic [7:0][INDEX_W-1:0]  offset,
   output logic [7:0][1:0]          state,
@@ -244,12 +245,14 @@ module trb_acquisition
         report_valid[lane] <= (taken && state_q == ST_TRACK) || track_start[lane];
     end
 
-    // Zero the error of every report but a TRACK hit
-    assign hit_error[lane] = taken && state_q == ST_TRACK && hit ? error : '0;
+    // Zero the error of every report but a counted TRACK hit
+    // A later hit of the subcarrier in the same period still makes its phase
+    // word, so the loop takes the error itself ungated.
+    assign hit_error[lane] = taken && state_q == ST_TRACK && hit && hit_counts[lane] ? error : '0;
 
     always_ff @(posedge clk) begin
       report_hit[lane] <= hit && state_q == ST_TRACK;
-      report_error[lane] <= hit_error[lane];
+      report_error[lane] <= error;
     end
 
     assign estimate_taken[lane] = taken;
diff --git a/rtl/trb_loop.sv b/rtl/trb_loop.sv
index 43ca8d6..f287618 100644
--- a/rtl/trb_loop.sv
+++ b/rtl/trb_loop.sv
@@ -19,6 +19,7 @@ module trb_loop
   input  logic [2:0]               gain_prop,
   input  logic [23:0]              tune_base,
   input  logic                     tune_acknowledge,
+  output logic [7:0]               hit_counts,
   output logic [7:0]               ph_load,
   output logic [7:0][PHASE_W-1:0]  ph_word,
   output logic [7:0]               slip,
@@ -139,6 +140,10 @@ module trb_loop
   logic [7:0]         in_track;
   logic [7:0]         reported;
   logic [7:0]         reported_now;
+  logic [7:0]         counted;
+  logic [7:0]         first_seen;
+  logic [7:0]         first_hit;
+  logic [7:0]         hit_counts_held;
   logic [3:0]         hit_count;
   logic [3:0]         hits_now;
   logic signed [16:0] error_sum;
@@ -153,19 +158,42 @@ module trb_loop
   assign reported_now = reported | report_valid;
   assign period_end = report_cycle & (|reported_now) & (&(reported_now | ~in_track));
 
-  // Add the hits of this cycle, whose errors come zeroed for other reports
+  // Add the first hit of each subcarrier in the period
+  // A report's hit was judged in the cycle before, as its error was summed
+  assign first_hit = report_valid & report_hit & hit_counts_held;
+
   always_comb begin
     hits = 5'(hit_count);
     for (int lane = 0; lane < 8; lane++)
-      hits = hits + 5'(report_valid[lane] & report_hit[lane]);
+      hits = hits + 5'(first_hit[lane]);
   end
 
-  // Add the errors as the pair sums of the acquisition
-  assign sum_now = error_sum + 17'(signed'(report_error_sum[0])) + 17'(signed'(report_error_sum[1])) + 17'(signed'(report_error_sum[2])) + 17'(signed'(report_error_sum[3]));
-
   // Hold the count at 8, the last entry of the reciprocal table
+  // The counted flags keep n at most 8, so the hold never acts. It is
+  // kept so that the count's gates of release 1.1 serve unchanged.
   assign hits_now = hits > 5'd8 ? 4'd8 : hits[3:0];
 
+  // Flag the subcarriers with a counted hit in the period
+  // first_seen has no clear. It is read only behind the reported flags,
+  // which the period end and reset clear, so counted equals a flag cleared
+  // with them while no gate of the flags loads the late period end.
+  assign counted = first_seen & reported;
+
+  always_ff @(posedge clk)
+    first_seen <= counted | first_hit;
+
+  // Tell the acquisition which hits decided now will count
+  // Leave the period end out, because it settles too late for the error
+  // sums. A hit decided as a period ends is judged by that period's flags.
+  assign hit_counts = ~counted;
+
+  always_ff @(posedge clk)
+    hit_counts_held <= hit_counts;
+
+  // Add the errors as the pair sums of the acquisition, which zeroes the
+  // error of every report but a counted TRACK hit
+  assign sum_now = error_sum + 17'(signed'(report_error_sum[0])) + 17'(signed'(report_error_sum[1])) + 17'(signed'(report_error_sum[2])) + 17'(signed'(report_error_sum[3]));
+
   // Tabulate the reciprocals, round(4096 / n)
   logic [8:0][12:0] reciprocal_table;
 
diff --git a/rtl/trb_top.sv b/rtl/trb_top.sv
index 8a02bdd..9684517 100644
--- a/rtl/trb_top.sv
+++ b/rtl/trb_top.sv
@@ -116,6 +116,7 @@ module trb_top
   logic [7:0][11:0]         report_error;
   logic [3:0][12:0]         report_error_sum;
   logic                     report_cycle;
+  logic [7:0]               hit_counts;
 
   trb_acquisition u_acquisition (
     .clk                (clk),
@@ -134,6 +135,7 @@ module trb_top
     .est_frac           (est_frac),
     .est_peak           (est_peak),
     .est_edge           (est_edge),
+    .hit_counts         (hit_counts),
     .armed              (armed),
     .offset             (offset),
     .state              (state),
@@ -177,6 +179,7 @@ module trb_top
     .gain_prop         (gain_prop),
     .tune_base         (tune_base),
     .tune_acknowledge  (tune_acknowledge),
+    .hit_counts        (hit_counts),
     .ph_load           (ph_load),
     .ph_word           (ph_word),
     .slip              (slip),
diff --git a/tb/trb_tb.sv b/tb/trb_tb.sv
index 676440b..3b9f9e4 100644
--- a/tb/trb_tb.sv
+++ b/tb/trb_tb.sv
@@ -2151,14 +2151,390 @@ module trb_tb;
     read_status();
   endtask
 
+  // Loop updates against the counted hits of each period
+  // The bench forms the error of every TRACK hit from the beats of its window, by the correlation, peak search and fit
+  // of the interface, and counts a hit when its subcarrier has no counted hit in the cycle in which the hit is
+  // decided, the cycle before its report. A hit decided in the cycle that ends a period is judged by the flags of that
+  // period, as the interface states. The mean error that the design applied follows from each new tuning word, given
+  // TUNE_BASE, the gains and the integrator that the earlier words imply. It must equal (E * R(n)) >>> 12 of the
+  // counted hits, which the interface bounds to between E/n - 1 and E/n. A period with a counted hit must send its word
+  // within a handshake or two of its end.
+  localparam real MEAN_BOUND_LSB = 1.0;
+  localparam int MEAN_TRANSFER_CYCLES = 200;
+  localparam int MEAN_RECIPROCAL [9] = '{0, 4096, 2048, 1365, 1024, 819, 683, 585, 512};
+  logic [511:0] mean_beats [PERIOD];
+  bit mean_counted [LANES];
+  bit mean_counted_held [LANES];
+  int mean_hits = 0;
+  int mean_sum = 0;
+  int mean_queue_hits [$];
+  int mean_queue_sum [$];
+  int mean_queue_cycle [$];
+  int mean_integrator = 0;
+  int mean_updates = 0;
+  real mean_excess_max = 0.0;
+
+  // The same periods with every hit judged by the flags held at its report. This reading differs from the interface's
+  // only for a hit decided in the cycle that ends a period.
+  bit report_counted [LANES];
+  int report_hits = 0;
+  int report_sum = 0;
+  int report_queue_hits [$];
+  int report_queue_sum [$];
+
+  // Hits of one subcarrier decided in the cycle that ends a period (interface document, Loop). A hit carried into
+  // the next period counts there, and a dropped one, whose subcarrier has a counted hit in the period that ends, adds
+  // nothing to either period. Each update of a period that holds one must tell the interface's n and E from the
+  // other reading of that hit.
+  int late_lane = -1;
+  int late_carried_cycle = -1;
+  int late_carried_error = 0;
+  int late_dropped_cycle = -1;
+  int late_dropped_error = 0;
+  int late_carried_end = -1;
+  int late_dropped_end = -1;
+  bit late_carried_checked = 1'b0;
+  bit late_dropped_checked = 1'b0;
+  bit late_carried_open = 1'b0;
+  bit late_dropped_open = 1'b0;
+
+  // counts and sums of the periods as the model ends them
+  int model_queue_hits [$];
+  int model_queue_sum [$];
+
+  function automatic int mean_of(int sum, int hits);
+    return (hits == 0) ? 0 : int'((longint'(sum) * longint'(MEAN_RECIPROCAL[hits])) >>> 12);
+  endfunction
+
+  // error of the estimate of a TRACK window, or 0 when its peak lies at an edge
+  function automatic bit window_error(int lane, output int error);
+    logic [511:0] bits [2];
+    logic [63:0] data;
+    int received [4][2 * WINDOW];
+    int sum [4];
+    int sign_i;
+    int sign_q;
+    int sample_i;
+    int sample_q;
+    int scaled;
+    longint power [LAGS];
+    longint difference;
+    longint divisor;
+    int peak;
+    int fraction;
+    bits[0] = pilot_bits(window_seed_x[lane]);
+    bits[1] = pilot_bits(window_seed_y[lane]);
+    error = 0;
+
+    // unpack the window into XI, XQ, YI and YQ
+    for (int beat = 0; beat < WINDOW; beat++) begin
+      data = mean_beats[(window_first_beat[lane] + beat) % PERIOD][64 * lane +: 64];
+      for (int which = 0; which < 2; which++)
+        for (int part = 0; part < 4; part++)
+          received[part][2 * beat + which] = int'($signed(data[32 * (part / 2) + 16 * which + 8 * (part % 2) +: 8]));
+    end
+
+    // correlate every lag with the conjugate pilot
+    for (int lag = 0; lag < LAGS; lag++) begin
+      sum = '{default: 0};
+      for (int k = 0; k < TRACK_LENGTH; k++)
+        for (int polarization = 0; polarization < 2; polarization++) begin
+          sign_i = bits[polarization][2 * k] ? -1 : 1;
+          sign_q = bits[polarization][2 * k + 1] ? -1 : 1;
+          sample_i = received[2 * polarization][2 * k + lag];
+          sample_q = received[2 * polarization + 1][2 * k + lag];
+          sum[2 * polarization] += sign_i * sample_i + sign_q * sample_q;
+          sum[2 * polarization + 1] += sign_i * sample_q - sign_q * sample_i;
+        end
+      power[lag] = 0;
+      for (int part = 0; part < 4; part++) begin
+        scaled = int'($signed(17'(sum[part]))) >>> 5;
+        power[lag] += longint'(scaled * scaled);
+      end
+    end
+
+    // find the peak and fit the fraction
+    peak = 0;
+    for (int lag = 1; lag < LAGS; lag++)
+      if (power[lag] > power[peak])
+        peak = lag;
+    if (peak == 0 || peak == LAGS - 1)
+      return 1'b0;
+    difference = power[peak + 1] - power[peak - 1];
+    divisor = 2 * (2 * power[peak] - power[peak - 1] - power[peak + 1]);
+    fraction = 0;
+    if (divisor != 0) begin
+      fraction = int'((64 * (difference < 0 ? -difference : difference)) / divisor);
+      if (fraction > 32)
+        fraction = 32;
+      if (difference < 0)
+        fraction = -fraction;
+    end
+    error = 64 * (peak - LAGS / 2) + fraction;
+    return 1'b1;
+  endfunction
+
+  // Follow hits, period ends and tuning transfers a quarter clk period after each falling edge, once the bench has
+  // made its expectations of the cycle.
+  task automatic watch_mean_error();
+    int seen_updates [LANES];
+    int seen_period;
+    int seen_transfers;
+    int slot;
+    int error;
+    bit decided [LANES];
+    bit late;
+    bit model_pending;
+    bit model_queued;
+    int model_hits;
+    int model_sum;
+    for (int lane = 0; lane < LANES; lane++) begin
+      seen_updates[lane] = track_updates[lane];
+      mean_counted[lane] = 1'b0;
+      mean_counted_held[lane] = 1'b0;
+      report_counted[lane] = 1'b0;
+    end
+    seen_period = period_end_cycle;
+    seen_transfers = new_transfers;
+    model_pending = 1'b0;
+    model_queued = 1'b0;
+    forever begin
+      @(negedge clk);
+      #(period_ns / 4.0);
+
+      // keep the sample beats of the last pilot period
+      slot = cycle & (CYCLES - 1);
+      if (cycle >= 0 && input_taken[slot] && input_kind[slot] == KIND_SAMPLE)
+        mean_beats[input_beat[slot] % PERIOD] = input_data[slot];
+
+      // Read the model's count and sum of the period that ended in the cycle before. The model ends a period at the
+      // clock edge after the bench's check, and holds the pair only until its update starts.
+      if (model_pending) begin
+        model_pending = 1'b0;
+        model_hits = 0;
+        model_sum = 0;
+        for (int index = 0; index < 8; index++)
+          if (model.update_valid[index]) begin
+            model_hits = model.update_count[index];
+            model_sum = model.update_sum[index];
+          end
+        $display("cycle %0d: the period that ended in cycle %0d has %0d counted hits with error sum %0d, the model %0d with %0d",
+                 cycle, seen_period, model_queued ? mean_queue_hits[$] : 0, model_queued ? mean_queue_sum[$] : 0,
+                 model_hits, model_sum);
+        if (model_queued) begin
+          model_queue_hits.push_back(model_hits);
+          model_queue_sum.push_back(model_sum);
+        end
+      end
+
+      // take the counted flags of the decision cycle, the cycle before the report
+      decided = mean_counted_held;
+      mean_counted_held = mean_counted;
+
+      // count the first TRACK hit of each subcarrier
+      for (int lane = 0; lane < LANES; lane++)
+        if (track_updates[lane] != seen_updates[lane]) begin
+          seen_updates[lane] = track_updates[lane];
+          if (!window_error(lane, error))
+            fail($sformatf("subcarrier %0d: the window that the bench takes for a hit peaks at an edge of its lags", lane));
+          late = (cycle - 1 == seen_period);
+          if (!decided[lane]) begin
+            mean_counted[lane] = 1'b1;
+            mean_hits++;
+            mean_sum += error;
+          end else if (lane != late_lane || !late) begin
+            $display("cycle %0d: subcarrier %0d hits again, decided with a counted hit in the period%s, error %0d not counted",
+                     cycle, lane, late ? " that ended then" : "", error);
+          end
+          if (!report_counted[lane]) begin
+            report_counted[lane] = 1'b1;
+            report_hits++;
+            report_sum += error;
+          end
+
+          // note a hit of the directed subcarrier decided as the period ended
+          if (lane == late_lane && late) begin
+            if (decided[lane]) begin
+              late_dropped_cycle = cycle - 1;
+              late_dropped_error = error;
+              late_dropped_open = 1'b1;
+              $display("cycle %0d: subcarrier %0d hit with error %0d decided in cycle %0d, which ends a period that holds its counted hit, so it adds nothing to either period",
+                       cycle, lane, error, cycle - 1);
+            end else begin
+              late_carried_cycle = cycle - 1;
+              late_carried_error = error;
+              late_carried_open = 1'b1;
+              $display("cycle %0d: subcarrier %0d hit with error %0d decided in cycle %0d, which ends a period without a counted hit of it, so it counts in the next period",
+                       cycle, lane, error, cycle - 1);
+            end
+          end
+        end
+
+      // close the period
+      if (period_end_cycle != seen_period) begin
+        seen_period = period_end_cycle;
+        model_pending = 1'b1;
+        model_queued = (mean_hits > 0);
+        if (late_carried_open) begin
+          late_carried_open = 1'b0;
+          late_carried_end = cycle;
+        end
+        if (late_dropped_open) begin
+          late_dropped_open = 1'b0;
+          late_dropped_end = cycle;
+        end
+        if (mean_hits > 0) begin
+          mean_queue_hits.push_back(mean_hits);
+          mean_queue_sum.push_back(mean_sum);
+          mean_queue_cycle.push_back(cycle);
+          report_queue_hits.push_back(report_hits);
+          report_queue_sum.push_back(report_sum);
+        end
+        mean_hits = 0;
+        mean_sum = 0;
+        report_hits = 0;
+        report_sum = 0;
+        for (int lane = 0; lane < LANES; lane++) begin
+          mean_counted[lane] = 1'b0;
+          report_counted[lane] = 1'b0;
+        end
+      end
+
+      // compare a new tuning word
+      if (new_transfers != seen_transfers) begin
+        seen_transfers = new_transfers;
+        compare_mean_error();
+      end
+    end
+  endtask
+
+  // mean error that a new tuning word applies, against the counted hits of the oldest period not yet sent
+  function automatic void compare_mean_error();
+    int gain_integral;
+    int gain_proportional;
+    int weight;
+    int rest;
+    int applied;
+    int hits;
+    int sum;
+    int expected;
+    int other;
+    int model_hits;
+    int model_sum;
+    real mean;
+    real excess;
+    gain_integral = (reg_loop_gain >> 4) & 7;
+    gain_proportional = (reg_loop_gain >> 8) & 7;
+    weight = (1 << gain_proportional) + (1 << gain_integral);
+    if (mean_queue_hits.size() == 0) begin
+      fail($sformatf("tuning word %06h with no counted hit in any period since the last transfer", last_word));
+      return;
+    end
+    check_mean_transfer();
+    rest = int'(last_word) - reg_tune_base - mean_integrator;
+    if (rest % weight != 0)
+      fail($sformatf("tuning word %06h is no update of the loop from integrator %0d (TUNE_BASE %06h, gains %03h)",
+                     last_word, mean_integrator, reg_tune_base, reg_loop_gain));
+    applied = rest / weight;
+    mean_integrator += applied * (1 << gain_integral);
+    hits = mean_queue_hits[0];
+    sum = mean_queue_sum[0];
+    expected = mean_of(sum, hits);
+    mean = real'(sum) / real'(hits);
+    excess = (real'(applied) > mean) ? real'(applied) - mean : mean - real'(applied);
+    if (excess > mean_excess_max)
+      mean_excess_max = excess;
+    mean_updates++;
+    model_hits = (model_queue_hits.size() > 0) ? model_queue_hits[0] : -1;
+    model_sum = (model_queue_sum.size() > 0) ? model_queue_sum[0] : 0;
+    $display("cycle %0d: tuning word %06h applies mean error %0d, the %0d counted hits give %0d/%0d = %0.3f and (E * R(n)) >>> 12 = %0d",
+             cycle, last_word, applied, hits, sum, hits, mean, expected);
+
+    // show that the periods after a hit decided as a period ends tell the two readings apart
+    if (mean_queue_cycle[0] == late_carried_end) begin
+      other = mean_of(sum - late_carried_error, hits - 1);
+      $display("cycle %0d: the period that ended in cycle %0d counts the hit of subcarrier %0d decided in cycle %0d (error %0d): the bench expects n %0d, E %0d, mean error %0d (without the hit n %0d, E %0d, mean error %0d); the design's word %06h applies %0d; the model has n %0d, E %0d, mean error %0d, T %06h",
+               cycle, mean_queue_cycle[0], late_lane, late_carried_cycle, late_carried_error, hits, sum, expected, hits - 1,
+               sum - late_carried_error, other, last_word, applied, model_hits, model_sum, model.mean_error, model.tune_value);
+      if (hits > 1 && other == expected)
+        fail($sformatf("the update of the period that ended in cycle %0d does not show whether the hit decided in cycle %0d counts",
+                       mean_queue_cycle[0], late_carried_cycle));
+      late_carried_checked = 1'b1;
+    end
+    if (mean_queue_cycle[0] == late_dropped_end) begin
+      other = mean_of(report_queue_sum[0], report_queue_hits[0]);
+      $display("cycle %0d: the period that ended in cycle %0d leaves out the hit of subcarrier %0d decided in cycle %0d (error %0d): the bench expects n %0d, E %0d, mean error %0d (with the hit judged at its report n %0d, E %0d, mean error %0d); the design's word %06h applies %0d; the model has n %0d, E %0d, mean error %0d, T %06h",
+               cycle, mean_queue_cycle[0], late_lane, late_dropped_cycle, late_dropped_error, hits, sum, expected, report_queue_hits[0],
+               report_queue_sum[0], other, last_word, applied, model_hits, model_sum, model.mean_error, model.tune_value);
+      if (other == expected)
+        fail($sformatf("the update of the period that ended in cycle %0d does not show whether the hit decided in cycle %0d counts",
+                       mean_queue_cycle[0], late_dropped_cycle));
+      late_dropped_checked = 1'b1;
+    end
+
+    if (applied != expected)
+      fail($sformatf("tuning word %06h applies mean error %0d, but the %0d counted hits of the period that ended in cycle %0d, with error sum %0d, give %0d",
+                     last_word, applied, hits, mean_queue_cycle[0], sum, expected));
+    void'(mean_queue_hits.pop_front());
+    void'(mean_queue_sum.pop_front());
+    void'(mean_queue_cycle.pop_front());
+    void'(report_queue_hits.pop_front());
+    void'(report_queue_sum.pop_front());
+    if (model_queue_hits.size() > 0) begin
+      void'(model_queue_hits.pop_front());
+      void'(model_queue_sum.pop_front());
+    end
+  endfunction
+
+  function automatic void check_mean_transfer();
+    if (mean_queue_cycle.size() > 0 && cycle - mean_queue_cycle[0] > MEAN_TRANSFER_CYCLES)
+      fail($sformatf("the period that ended in cycle %0d with %0d counted hits sent no tuning word", mean_queue_cycle[0],
+                     mean_queue_hits[0]));
+  endfunction
+
+  function automatic void show_mean_excess();
+    if (mean_updates == 0)
+      fail("no loop update was compared with the counted hits");
+    check_mean_transfer();
+    $display("FIGURE loop_mean_excess_lsb %0.3f", mean_excess_max);
+    if (mean_excess_max > MEAN_BOUND_LSB)
+      fail($sformatf("a loop update applies a mean error %0.3f LSB from the mean of the first hits of its period, the interface allows %0.1f",
+                     mean_excess_max, MEAN_BOUND_LSB));
+  endfunction
+
+  // Wait until each subcarrier of the mask has made more hits than a given count.
+  task automatic wait_updates_after(logic [7:0] mask, int counts [LANES]);
+    bit done;
+    done = 1'b0;
+    while (!done) begin
+      @(posedge clk);
+      done = 1'b1;
+      for (int lane = 0; lane < LANES; lane++)
+        if (mask[lane] && track_updates[lane] <= counts[lane])
+          done = 1'b0;
+    end
+  endtask
+
   // Every pilot moves one sample past an end of its tracking lags, so each window re-centres at the edge and then hits.
-  // New seeds on every subcarrier, weak pilots on four and full-scale ones on two, wraps both ways, pilots lost and
-  // a disable in flight.
+  // The windows of subcarrier 0 end one beat before the others', so its reports end the periods. Subcarriers 1, 3, 5
+  // and 7 then hit after a lower-edge miss one cycle after a period end, and a second upper-edge miss of subcarrier 0
+  // moves it level with subcarriers 2, 4 and 6, which report twice in the next period. Every loop update is held to
+  // the counted hits of its period. New seeds on every subcarrier, weak pilots on four and full-scale ones on two, wraps
+  // both ways, pilots lost and a disable in flight.
+  // Subcarriers 2, 4 and 6 end their windows one beat after subcarrier 0 from the first re-centring on, so each of
+  // their hits is decided in the cycle in which a report of subcarrier 0 ends a period. The first follows a miss and
+  // counts in the next period, and the second follows that counted hit and adds nothing to either period. The bench
+  // asserts both for subcarrier 2, whose pilot then moves one symbol so that the update tells the two readings apart.
   task automatic run_edges();
-    cycle_limit = 23000;
+    int updates [LANES];
+    cycle_limit = 34000;
+    late_lane = 2;
+    fork
+      watch_mean_error();
+    join_none
     for (int lane = 0; lane < LANES; lane++) begin
       tx_pilot[lane] = 1'b1;
-      tx_phase[lane] = 300 + 3 * lane;
+      tx_phase[lane] = (lane == 0) ? 300 : 301;
       tx_delay[lane] = 2 * lane;
       tx_gain[lane] = (lane == 4 || lane == 5) ? 136 : ((lane == 2 || lane == 3) ? 64 : 32);
       set_tx_seeds(lane, SEED_Y_RESET, SEED_X_RESET, 0);
@@ -2180,6 +2556,20 @@ module trb_tb;
     write_offsets(450, -300);
     wait_updates(8'hf0, 1);
 
+    // subcarrier 0 misses at the upper edge once more, and its next hit ends the period of the second reports
+    updates[0] = track_updates[0];
+    move_pilot(0, LAGS / 2);
+
+    // move the pilot of subcarrier 2 after its hit that adds nothing, so that its counted hit has another error
+    updates[2] = track_updates[2];
+    while (track_updates[2] == updates[2])
+      @(posedge clk);
+    move_pilot(2, LAGS / 4);
+    while (track_updates[0] == updates[0])
+      @(posedge clk);
+    for (int lane = 0; lane < LANES; lane++)
+      updates[lane] = track_updates[lane];
+
     // offsets back the other way, and the pilots of subcarriers 0 to 3 move to the other end of their lags
     wait_cycles(100);
     write_offsets(-100, 200);
@@ -2200,18 +2590,27 @@ module trb_tb;
     config_push();
 
     // subcarriers 4, 6 and 7 lose their pilots and leave TRACK at the first miss
-    wait_updates(8'hd0, 2);
+    wait_updates_after(8'hd0, updates);
     wait_cycles(100);
-    if (track_updates[5] != 1 || sequence_state[5] != int'(ST_ACQUIRE))
+    if (track_updates[5] != updates[5] || sequence_state[5] != int'(ST_ACQUIRE))
       fail("subcarrier 5 must ignore the estimate that was in flight when it was disabled");
     tx_pilot[4] = 1'b0;
     tx_pilot[6] = 1'b0;
     tx_pilot[7] = 1'b0;
     write_shared(REG_SEQUENCE, 32'h11);
     wait_states(8'hd0, int'(ST_ACQUIRE));
-    wait_updates(8'h0f, 2);
+    wait_updates_after(8'h0f, updates);
     wait_cycles(300);
     read_status();
+
+    // check that both hits decided as a period ends were reached and their updates compared
+    if (late_carried_cycle < 0)
+      fail($sformatf("no hit of subcarrier %0d was decided in the cycle that ends a period without a counted hit of it", late_lane));
+    if (late_dropped_cycle < 0)
+      fail($sformatf("no hit of subcarrier %0d was decided in the cycle that ends a period with a counted hit of it", late_lane));
+    if (!late_carried_checked || !late_dropped_checked)
+      fail($sformatf("the updates after the hits of subcarrier %0d decided as a period ends were not compared", late_lane));
+    show_mean_excess();
   endtask
 
   // Configuration in mid-traffic: new seeds with a pilot made from them, offsets, gains, a tuning base and status requests.
