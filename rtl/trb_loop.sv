// Tracking loop

module trb_loop
  import trb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ref_reset_n,
  input  logic [7:0]               report_valid,
  input  logic [7:0]               report_hit,
  input  logic [7:0][11:0]         report_error,
  input  logic [3:0][12:0]         report_error_sum,
  input  logic                     report_cycle,
  input  logic [7:0]               track_start,
  input  logic [7:0][1:0]          state,
  input  logic [7:0][11:0]         static_offset,
  input  logic [2:0]               gain_phase,
  input  logic [2:0]               gain_int,
  input  logic [2:0]               gain_prop,
  input  logic [23:0]              tune_base,
  input  logic                     tune_acknowledge,
  output logic [7:0]               ph_load,
  output logic [7:0][PHASE_W-1:0]  ph_word,
  output logic [7:0]               slip,
  output logic                     tune_request,
  output logic [23:0]              tune_request_word
);

  // Loop state
  // The mean error enters the phase words only through 256 - theta + mean,
  // which is kept as its own register in place of the mean.
  logic signed [11:0] theta;
  logic signed [13:0] phase_common;
  logic signed [23:0] integrator;
  logic [23:0]        tune_value;

  // Form the phase word of each subcarrier
  for (genvar lane = 0; lane < 8; lane++) begin : g_phase
    logic signed [7:0]  wrap_count;
    logic [15:0]        term_common;
    logic [15:0]        term_offset;
    logic [15:0]        term_error;
    logic [15:0]        term_wrap;
    logic [15:0]        first_sum;
    logic [15:0]        first_carry;
    logic [15:0]        second_sum;
    logic [15:0]        second_carry;
    logic               rows_valid;
    logic [15:0]        row_sum;
    logic [15:0]        row_carry;
    logic               sum_valid;
    logic signed [15:0] phase_sum;
    logic               above;
    logic               below;
    logic [8:0]         wrap_step;
    logic [15:0]        wrapped_phase;
    logic               negative;
    logic               over;
    logic [PHASE_W-1:0] clamped;
    logic               word_valid;
    logic [PHASE_W-1:0] word;
    logic               word_up;
    logic               word_down;
    logic               load;
    logic [PHASE_W-1:0] load_word;

    // Reduce the phase terms of a hit to two rows
    // The sum is split over two cycles, because the shared phase reaches
    // every lane across the central channel. The error is subtracted as its
    // complement plus the free carry-in of the first row.
    assign term_common = 16'(phase_common);
    assign term_offset = 16'(signed'(static_offset[lane]));
    assign term_error = ~16'(signed'(report_error[lane]));
    assign term_wrap = 16'(wrap_count) <<< 7;

    assign first_sum = term_common ^ term_offset ^ term_error;
    assign first_carry = {(term_common[14:0] & term_offset[14:0]) | (term_common[14:0] & term_error[14:0]) | (term_offset[14:0] & term_error[14:0]), 1'b1};
    assign second_sum = first_sum ^ first_carry ^ term_wrap;
    assign second_carry = {(first_sum[14:0] & first_carry[14:0]) | (first_sum[14:0] & term_wrap[14:0]) | (first_carry[14:0] & term_wrap[14:0]), 1'b0};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows_valid <= 1'b0;
        sum_valid <= 1'b0;
        word_valid <= 1'b0;
      end
      else begin
        rows_valid <= report_valid[lane] & report_hit[lane];
        sum_valid <= rows_valid;
        word_valid <= sum_valid;
      end
    end

    always_ff @(posedge clk) begin
      row_sum <= second_sum;
      row_carry <= second_carry;
      phase_sum <= row_sum + row_carry;
    end

    // Wrap by one symbol, 128 in 1/64 sample, then clamp to 0 to 511
    assign above = ~phase_sum[15] & (|phase_sum[14:9]);
    assign below = phase_sum[15];
    assign wrap_step = above ? 9'h1ff : {8'd0, below};
    assign wrapped_phase = {phase_sum[15:7] + wrap_step, phase_sum[6:0]};
    assign negative = wrapped_phase[15];
    assign over = |wrapped_phase[14:9];
    assign clamped = negative ? 8'd0 : over ? 8'hff : wrapped_phase[8:1];

    always_ff @(posedge clk) begin
      word <= clamped;
      word_down <= above;
      word_up <= below;
    end

    // Load the partition and count the wrap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load <= 1'b0;
        load_word <= PHASE_RESET;
        wrap_count <= '0;
      end
      else begin
        load <= word_valid;
        if (word_valid)
          load_word <= word;
        if (track_start[lane])
          wrap_count <= '0;
        else if (word_valid && (word_up || word_down))
          wrap_count <= wrap_count + (word_down ? 8'hff : 8'h01);
      end
    end

    assign ph_load[lane] = load;
    assign ph_word[lane] = load_word;
    assign slip[lane] = word_valid & (word_up | word_down);
  end

  // Count the reports of a period
  logic [7:0]         in_track;
  logic [7:0]         reported;
  logic [7:0]         reported_now;
  logic [3:0]         hit_count;
  logic [3:0]         hits_now;
  logic signed [16:0] error_sum;
  logic signed [16:0] sum_now;
  logic [4:0]         hits;
  logic               period_end;

  for (genvar lane = 0; lane < 8; lane++) begin : g_track
    assign in_track[lane] = state[lane] == ST_TRACK;
  end

  assign reported_now = reported | report_valid;
  assign period_end = report_cycle & (|reported_now) & (&(reported_now | ~in_track));

  // Add the hits of this cycle, whose errors come zeroed for other reports
  always_comb begin
    hits = 5'(hit_count);
    for (int lane = 0; lane < 8; lane++)
      hits = hits + 5'(report_valid[lane] & report_hit[lane]);
  end

  // Add the errors as the pair sums of the acquisition
  assign sum_now = error_sum + 17'(signed'(report_error_sum[0])) + 17'(signed'(report_error_sum[1])) + 17'(signed'(report_error_sum[2])) + 17'(signed'(report_error_sum[3]));

  // Hold the count at 8, the last entry of the reciprocal table
  assign hits_now = hits > 5'd8 ? 4'd8 : hits[3:0];

  // Tabulate the reciprocals, round(4096 / n)
  logic [8:0][12:0] reciprocal_table;

  for (genvar count = 0; count < 9; count++) begin : g_reciprocal
    if (count == 0) begin : g_zero
      assign reciprocal_table[count] = '0;
    end
    else begin : g_entry
      assign reciprocal_table[count] = 13'((8192 / count + 1) / 2);
    end
  end

  // End the period or keep counting
  logic               update_start;
  logic signed [16:0] update_sum;
  logic [12:0]        update_reciprocal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_start <= 1'b0;
      reported <= '0;
      hit_count <= '0;
      error_sum <= '0;
    end
    else if (period_end) begin
      update_start <= hits_now != 4'd0;
      reported <= '0;
      hit_count <= '0;
      error_sum <= '0;
    end
    else begin
      update_start <= 1'b0;
      reported <= reported_now;
      hit_count <= hits_now;
      error_sum <= sum_now;
    end
  end

  always_ff @(posedge clk) begin
    update_sum <= sum_now;
    update_reciprocal <= reciprocal_table[hits_now];
  end

  // Multiply and read the loop state
  // The partial products are reduced to two rows by full adders, and only the
  // low half of the rows is added here. Its carry joins the high half in the
  // next cycle, because the whole multiply does not fit in one.
  function automatic logic [47:0] compress(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    logic [23:0] sum;
    logic [23:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {carry[22:0], 1'b0, sum};
  endfunction

  logic [12:0][23:0] partial;
  logic [8:0][23:0]  level_1;
  logic [5:0][23:0]  level_2;
  logic [3:0][23:0]  level_3;
  logic [2:0][23:0]  level_4;
  logic [1:0][23:0]  level_5;
  logic [12:0]       product_low;

  for (genvar row = 0; row < 13; row++) begin : g_partial
    assign partial[row] = update_reciprocal[row] ? 24'(update_sum) << row : 24'd0;
  end

  for (genvar group = 0; group < 4; group++) begin : g_level_1
    assign {level_1[2 * group + 1], level_1[2 * group]} = compress(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
  end

  assign level_1[8] = partial[12];

  for (genvar group = 0; group < 3; group++) begin : g_level_2
    assign {level_2[2 * group + 1], level_2[2 * group]} = compress(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
  end

  for (genvar group = 0; group < 2; group++) begin : g_level_3
    assign {level_3[2 * group + 1], level_3[2 * group]} = compress(level_2[3 * group], level_2[3 * group + 1], level_2[3 * group + 2]);
  end

  assign {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
  assign level_4[2] = level_3[3];
  assign {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
  assign product_low = level_5[0][11:0] + level_5[1][11:0];

  logic               multiply_valid;
  logic [11:0]        product_sum;
  logic [11:0]        product_carry;
  logic               product_carry_in;
  logic signed [11:0] theta_read;
  logic signed [23:0] integrator_read;
  logic [2:0]         gain_phase_read;
  logic [2:0]         gain_int_read;
  logic [2:0]         gain_prop_read;
  logic [23:0]        tune_base_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      multiply_valid <= 1'b0;
    else
      multiply_valid <= update_start;
  end

  always_ff @(posedge clk) begin
    product_sum <= level_5[0][23:12];
    product_carry <= level_5[1][23:12];
    product_carry_in <= product_low[12];
    theta_read <= theta;
    integrator_read <= integrator;
    gain_phase_read <= gain_phase;
    gain_int_read <= gain_int;
    gain_prop_read <= gain_prop;
    tune_base_read <= tune_base;
  end

  // Add the mean into the loop sums
  logic signed [11:0] mean;
  logic               mean_valid;
  logic signed [25:0] integrator_sum;
  logic signed [26:0] tune_partial;
  logic signed [12:0] theta_step;
  logic signed [11:0] theta_held;
  logic signed [13:0] common_held;
  logic [2:0]         gain_phase_held;

  assign mean = product_sum + product_carry + 12'(product_carry_in);

  always_ff @(posedge clk) begin
    if (!rst_n)
      mean_valid <= 1'b0;
    else
      mean_valid <= multiply_valid;
  end

  always_ff @(posedge clk) begin
    integrator_sum <= 26'(integrator_read) + (26'(mean) <<< gain_int_read);
    tune_partial <= signed'(27'(tune_base_read)) + (27'(mean) <<< gain_prop_read);
    theta_step <= 13'(mean) - 13'(theta_read);
    theta_held <= theta_read;
    common_held <= 14'sd256 - 14'(theta_read) + 14'(mean);
    gain_phase_held <= gain_phase_read;
  end

  // Saturate and update the loop state
  logic signed [23:0] integrator_next;
  logic signed [12:0] theta_change;
  logic signed [11:0] theta_next;
  logic signed [26:0] tune_sum;
  logic [23:0]        tune_next;

  assign integrator_next = integrator_sum > 26'sd8388607 ? 24'sh7fffff
                         : integrator_sum < -26'sd8388608 ? 24'sh800000
                         : integrator_sum[23:0];
  assign theta_change = theta_step >>> gain_phase_held;
  assign theta_next = theta_held + 12'(theta_change);
  assign tune_sum = tune_partial + 27'(integrator_next);
  assign tune_next = tune_sum < 27'sd0 ? 24'd0
                   : tune_sum > 27'sd16777215 ? 24'hffffff
                   : tune_sum[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      theta <= '0;
      phase_common <= 14'sd256;
      integrator <= '0;
      tune_value <= '0;
    end
    else if (mean_valid) begin
      theta <= theta_next;
      phase_common <= common_held - 14'(theta_change);
      integrator <= integrator_next;
      tune_value <= tune_next;
    end
  end

  // Request the tuning transfer
  logic acknowledge_sync;
  logic ref_reset_sync;
  logic due;
  logic launch;

  trb_sync u_sync_acknowledge (
    .clk (clk),
    .d   (tune_acknowledge),
    .q   (acknowledge_sync)
  );

  trb_sync u_sync_ref_reset (
    .clk (clk),
    .d   (ref_reset_n),
    .q   (ref_reset_sync)
  );

  assign launch = rst_n & due & ~tune_request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n)
      due <= 1'b0;
    else if (mean_valid)
      due <= 1'b1;
    else if (launch)
      due <= 1'b0;
  end

  // The request and its word survive a clk reset until the acknowledge
  // returns, so the refclk side never samples a changing word. Only a reset of
  // both domains clears them, which also removes a request that wakes at 1.
  always_ff @(posedge clk) begin
    if (!rst_n && !ref_reset_sync) begin
      tune_request <= 1'b0;
      tune_request_word <= '0;
    end
    else if (tune_request && acknowledge_sync)
      tune_request <= 1'b0;
    else if (launch) begin
      tune_request <= 1'b1;
      tune_request_word <= tune_value;
    end
  end

endmodule
