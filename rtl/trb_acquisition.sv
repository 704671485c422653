// Acquisition sequence

module trb_acquisition
  import trb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     sample_accept,
  input  logic [7:0]               frame_low,
  input  logic [7:0]               window_started,
  input  logic [7:0]               enable_next,
  input  logic [7:0][INDEX_W-1:0]  acq_start,
  input  logic [15:0]              acq_threshold_next,
  input  logic [15:0]              trk_threshold_next,
  input  logic [3:0]               confirm_hits,
  input  logic [3:0]               track_misses,
  input  logic [7:0]               est_valid,
  input  logic [7:0][LAG_W-1:0]    est_lag,
  input  logic [7:0][FRAC_W-1:0]   est_frac,
  input  logic [7:0][PEAK_W-1:0]   est_peak,
  input  logic [7:0]               est_edge,
  output logic [7:0]               armed,
  output logic [7:0][INDEX_W-1:0]  offset,
  output logic [7:0][1:0]          state,
  output logic [7:0]               ctl_pass,
  output logic [7:0][LAG_W-1:0]    ctl_lag_base,
  output logic [7:0][LENGTH_W-1:0] ctl_length,
  output logic [7:0]               ctl_last,
  output logic [7:0]               estimate_taken,
  output logic [7:0][PEAK_W-1:0]   estimate_peak,
  output logic [7:0]               track_start,
  output logic [7:0]               report_valid,
  output logic [7:0]               report_hit,
  output logic [7:0][11:0]         report_error,
  output logic [3:0][12:0]         report_error_sum,
  output logic                     report_cycle
);

  localparam int HALF_LAGS = LAGS / 2;
  localparam int QUARTER_LAGS = LAGS / 4;

  // Compare in groups of four bits
  function automatic logic at_least(input logic [15:0] value, input logic [15:0] threshold);
    logic [3:0] greater;
    logic [3:0] equal;
    for (int group = 0; group < 4; group++) begin
      greater[group] = value[4 * group +: 4] > threshold[4 * group +: 4];
      equal[group] = value[4 * group +: 4] == threshold[4 * group +: 4];
    end
    return greater[3] | (equal[3] & greater[2]) | (equal[3] & equal[2] & greater[1]) | (&equal[3:1] & (greater[0] | equal[0]));
  endfunction

  // Read the sequence counts, 0 acting as 1
  logic [3:0] hits_needed;
  logic [3:0] misses_needed;

  assign hits_needed = confirm_hits == 4'd0 ? 4'd1 : confirm_hits;
  assign misses_needed = track_misses == 4'd0 ? 4'd1 : track_misses;

  logic [7:0]       estimate_arrived;
  logic [7:0][11:0] hit_error;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [1:0]          state_q;
    logic [1:0]          state_d;
    logic [INDEX_W-1:0]  offset_q;
    logic [INDEX_W-1:0]  offset_d;
    logic [3:0]          count_q;
    logic [3:0]          count_d;
    logic                armed_q;
    logic                armed_d;
    logic                in_flight;
    logic                in_flight_d;
    logic                stale;
    logic                stale_d;
    logic                start;
    logic                enable_lane;
    logic [INDEX_W-1:0]  start_offset;

    assign start = window_started[lane];
    assign enable_lane = enable_next[lane];
    assign start_offset = acq_start[lane];

    // Register the estimate
    logic                est_valid_q;
    logic [LAG_W-1:0]    lag;
    logic [PEAK_W-1:0]   peak;
    logic                edge_flag;
    logic signed [9:0]   port_lag_error;
    logic [11:0]         error;

    always_ff @(posedge clk) begin
      if (!rst_n)
        est_valid_q <= 1'b0;
      else
        est_valid_q <= est_valid[lane];
    end

    // Form the error at the port, ahead of the pair sums
    assign port_lag_error = 10'(est_lag[lane]) - 10'(HALF_LAGS);

    always_ff @(posedge clk) begin
      lag <= est_lag[lane];
      peak <= est_peak[lane];
      edge_flag <= est_edge[lane];
      error <= 12'(port_lag_error <<< 6) + 12'(signed'(est_frac[lane]));
    end

    // Compare the peak at the port
    // The thresholds of the decision cycle are the values that their
    // registers load at this edge, so the compare leaves the decision path.
    logic peak_acquires;
    logic peak_tracks;

    always_ff @(posedge clk) begin
      peak_acquires <= at_least(est_peak[lane], acq_threshold_next);
      peak_tracks <= at_least(est_peak[lane], trk_threshold_next);
    end

    // Decide on the estimate
    logic               taken;
    logic               acquired;
    logic               hit;
    logic [4:0]         count_sum;
    logic [3:0]         count_next;
    logic               confirmed;
    logic               lost;
    logic signed [9:0]  lag_error;

    assign taken = est_valid_q & in_flight & ~stale & (state_q != ST_IDLE);
    assign acquired = peak_acquires;
    assign hit = peak_tracks & ~edge_flag;
    assign count_sum = count_q + 1'b1;
    assign count_next = count_sum[3:0];
    assign confirmed = count_sum >= {1'b0, hits_needed};
    assign lost = count_sum >= {1'b0, misses_needed};

    assign lag_error = 10'(lag) - 10'(HALF_LAGS);

    // Move the window
    // Form every sum beside the threshold compares, which then only select
    // among them, to keep the adders off the compare path.
    logic [INDEX_W-1:0] candidate_offset;
    logic [INDEX_W-1:0] step_offset;
    logic [INDEX_W-1:0] recentred_offset;

    assign candidate_offset = offset_q + (INDEX_W'(lag >> 1) - INDEX_W'(QUARTER_LAGS));
    assign step_offset = offset_q + INDEX_W'(ACQ_STEP);
    assign recentred_offset = offset_q + INDEX_W'(lag_error >>> 1);

    always_comb begin
      state_d = state_q;
      offset_d = offset_q;
      count_d = count_q;
      armed_d = armed_q;

      // Apply the estimate and re-arm
      if (est_valid_q && in_flight)
        armed_d = 1'b1;
      if (taken) begin
        case (state_q)
          ST_ACQUIRE: begin
            if (acquired) begin
              state_d = ST_CONFIRM;
              count_d = '0;
              offset_d = candidate_offset;
            end
            else
              offset_d = step_offset;
          end
          ST_CONFIRM: begin
            if (!hit)
              state_d = ST_ACQUIRE;
            else if (confirmed) begin
              state_d = ST_TRACK;
              count_d = '0;
            end
            else
              count_d = count_next;
          end
          default: begin
            if (hit)
              count_d = '0;
            else begin
              count_d = count_next;
              if (lost)
                state_d = ST_ACQUIRE;
              if (edge_flag)
                offset_d = recentred_offset;
            end
          end
        endcase
      end

      // Disarm at the window start
      if (start)
        armed_d = 1'b0;

      // Follow ENABLE
      if (state_q == ST_IDLE && enable_lane) begin
        state_d = ST_ACQUIRE;
        offset_d = start_offset;
        count_d = '0;
        armed_d = ~in_flight_d;
      end
      if (!enable_lane) begin
        state_d = ST_IDLE;
        armed_d = 1'b0;
      end
    end

    // An estimate of a window armed before ENABLE fell is ignored. The start
    // is seen one cycle after its beat, so IDLE in that cycle also marks it.
    assign in_flight_d = start | (in_flight & ~est_valid_q);
    assign stale_d = in_flight_d & ((stale & ~est_valid_q) | ~enable_lane | (start && state_q == ST_IDLE));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= ST_IDLE;
        offset_q <= '0;
        count_q <= '0;
        armed_q <= 1'b0;
        in_flight <= 1'b0;
        stale <= 1'b0;
      end
      else begin
        state_q <= state_d;
        offset_q <= offset_d;
        count_q <= count_d;
        armed_q <= armed_d;
        in_flight <= in_flight_d;
        stale <= stale_d;
      end
    end

    // Report to the loop
    always_ff @(posedge clk) begin
      if (!rst_n)
        report_valid[lane] <= 1'b0;
      else
        report_valid[lane] <= taken && state_q == ST_TRACK;
    end

    // Zero the error of every report but a TRACK hit
    assign hit_error[lane] = taken && state_q == ST_TRACK && hit ? error : '0;

    always_ff @(posedge clk) begin
      report_hit[lane] <= hit;
      report_error[lane] <= hit_error[lane];
    end

    assign estimate_taken[lane] = taken;
    assign estimate_peak[lane] = peak;
    assign track_start[lane] = taken && state_q == ST_CONFIRM && hit && confirmed;
    assign estimate_arrived[lane] = est_valid_q & in_flight;
    assign state[lane] = state_q;
    assign offset[lane] = offset_q;
    assign armed[lane] = armed_q;

    // Sequence the window
    // The sequence follows registered copies of the first and last beats, so
    // the sample port drives only the pass pulse. The window count holds the
    // last beat's frame index byte during the capture and counts pass cycles.
    logic       acquire_before;
    logic       window_acquire;
    logic       capturing;
    logic       passing;
    logic [7:0] window_count;
    logic       last_beat;
    logic       last_held;
    logic       next_pass;
    logic       final_pass;

    // Keep the register-only part apart, so the port beat meets one gate
    (* keep *) logic last_ready;

    assign last_ready = capturing & (frame_low == window_count);
    assign last_beat = sample_accept & last_ready;
    assign next_pass = passing && window_count == 8'hff;
    assign final_pass = ctl_lag_base[lane] == LAG_W'((ACQ_PASSES - 2) * LAGS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capturing <= 1'b0;
        passing <= 1'b0;
        last_held <= 1'b0;
        ctl_pass[lane] <= 1'b0;
      end
      else begin
        last_held <= last_beat;
        ctl_pass[lane] <= last_beat | next_pass;
        if (start)
          capturing <= 1'b1;
        else if (last_held)
          capturing <= 1'b0;
        if (last_held)
          passing <= window_acquire;
        else if (next_pass && final_pass)
          passing <= 1'b0;
      end
    end

    // Load the last index, 254 past the second beat
    always_ff @(posedge clk) begin
      acquire_before <= state_q == ST_ACQUIRE;
      if (start) begin
        window_count <= frame_low + 8'(WINDOW - 2);
        window_acquire <= acquire_before;
      end
      else if (last_held)
        window_count <= 8'd1;
      else if (passing)
        window_count <= window_count + 1'b1;
    end

    // Set the pass controls
    always_ff @(posedge clk) begin
      if (start) begin
        ctl_lag_base[lane] <= '0;
        ctl_length[lane] <= acquire_before ? LENGTH_W'(ACQ_LENGTH) : LENGTH_W'(TRACK_LENGTH);
        ctl_last[lane] <= ~acquire_before;
      end
      else if (next_pass) begin
        ctl_lag_base[lane] <= ctl_lag_base[lane] + LAG_W'(LAGS);
        ctl_last[lane] <= final_pass;
      end
    end
  end

  // Sum the errors of each partition's pair
  // The loop adds the errors of a cycle to its period sum in one cycle, so
  // the two subcarriers of each partition are summed here, beside its pins.
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always_ff @(posedge clk)
      report_error_sum[pair] <= 13'(signed'(hit_error[2 * pair])) + 13'(signed'(hit_error[2 * pair + 1]));
  end

  // Trigger the period check in the cycle after the decision
  always_ff @(posedge clk) begin
    if (!rst_n)
      report_cycle <= 1'b0;
    else
      report_cycle <= |estimate_arrived;
  end

endmodule
