// Peak search and parabolic fit

module trb_peak_fit
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  pair_valid,
  input  logic [LAG_W-1:0]      pair_lag,
  input  logic [3:0][ACC_W-1:5] magnitude_even,
  input  logic [3:0][ACC_W-1:5] magnitude_odd,
  input  logic                  window_end,
  output logic                  est_valid,
  output logic [LAG_W-1:0]      est_lag,
  output logic [FRAC_W-1:0]     est_frac,
  output logic [PEAK_W-1:0]     est_peak,
  output logic                  est_edge
);

  localparam int SUM_W = ACC_W - 5;
  localparam int SQUARE_W = 2 * SUM_W - 1;
  localparam int PHI_W = SQUARE_W + 2;
  localparam int DIVISOR_W = PHI_W + 1;
  localparam int FIT_DELAY = 5;

  logic                          gate_enable;
  logic                          gated_clk;

  logic                          square_valid;
  logic [LAG_W-1:0]              square_lag;
  logic [1:0][3:0][SQUARE_W-1:0] square;

  logic                          phi_valid;
  logic [LAG_W-1:0]              phi_lag;
  logic [PHI_W-1:0]              phi_even;
  logic [PHI_W-1:0]              phi_odd;

  logic                          found;
  logic                          right_pending;
  logic                          even_wins;
  logic                          take_even;
  logic                          take_odd;
  logic [PHI_W-1:0]              best;
  logic [LAG_W-1:0]              best_lag;
  logic [PHI_W-1:0]              left;
  logic [PHI_W-1:0]              right;
  logic [PHI_W-1:0]              previous_odd;
  logic [LAG_W-1:0]              top_lag;

  logic [FIT_DELAY-1:0]          fit_delay;
  logic                          fit_start;
  logic [PHI_W:0]                forward;
  logic [PHI_W-1:0]              backward;
  logic [DIVISOR_W-1:0]          denominator;
  logic                          negative;
  logic                          fit_negative;
  logic [DIVISOR_W-1:0]          remainder;
  logic [DIVISOR_W-1:0]          divisor;
  logic [DIVISOR_W:0]            trial;
  logic                          quotient_bit;
  logic [4:0]                    quotient;
  logic [5:0]                    quotient_all;
  logic [5:0]                    fraction;
  logic                          dividing;
  logic [2:0]                    step;
  logic                          last_step;

  // Gate the datapath while no lag or fit is in flight
  assign gate_enable = pair_valid | square_valid | phi_valid | fit_start | dividing | !rst_n;

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Square a magnitude. Bit 11 is set only for 2048, so it has no cross terms.
  function automatic logic [SQUARE_W-1:0] square_of(input logic [SUM_W-1:0] value);
    logic [SQUARE_W-1:0] total;
    total = {value[SUM_W-1], {(SQUARE_W-1){1'b0}}};
    for (int i = 0; i < SUM_W - 1; i++) begin
      total = total + (SQUARE_W'(value[i]) << (2 * i));
      for (int k = i + 1; k < SUM_W - 1; k++) begin
        total = total + (SQUARE_W'(value[i] & value[k]) << (i + k + 1));
      end
    end
    return total;
  endfunction

  // Square the eight magnitudes of the pair
  always_ff @(posedge gated_clk) begin
    square_lag <= pair_lag;
    for (int c = 0; c < 4; c++) begin
      square[0][c] <= square_of(magnitude_even[c]);
      square[1][c] <= square_of(magnitude_odd[c]);
    end
  end

  // Add the four squares of each lag
  always_ff @(posedge gated_clk) begin
    phi_lag <= square_lag;
    phi_even <= PHI_W'(square[0][0]) + PHI_W'(square[0][1]) + PHI_W'(square[0][2]) + PHI_W'(square[0][3]);
    phi_odd <= PHI_W'(square[1][0]) + PHI_W'(square[1][1]) + PHI_W'(square[1][2]) + PHI_W'(square[1][3]);
  end

  // Compare both lags with the maximum, the lower lag winning a tie
  assign even_wins = phi_even >= phi_odd;
  assign take_even = even_wins & (!found | (phi_even > best));
  assign take_odd = !even_wins & (!found | (phi_odd > best));

  always_ff @(posedge gated_clk) begin
    if (phi_valid) begin
      previous_odd <= phi_odd;
      top_lag <= phi_lag + LAG_W'(1);
      if (take_even) begin
        best <= phi_even;
        best_lag <= phi_lag;
        left <= previous_odd;
        right <= phi_odd;
      end else if (take_odd) begin
        best <= phi_odd;
        best_lag <= phi_lag + LAG_W'(1);
        left <= phi_even;
      end else if (right_pending) begin
        right <= phi_even;
      end
    end
  end

  // Track the valid flags and the search state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      phi_valid <= 1'b0;
      fit_delay <= '0;
    end else begin
      square_valid <= pair_valid;
      phi_valid <= square_valid;
      fit_delay <= {fit_delay[FIT_DELAY-2:0], window_end};
    end
    if (!rst_n || clear) begin
      found <= 1'b0;
      right_pending <= 1'b0;
    end else if (phi_valid) begin
      found <= 1'b1;
      right_pending <= take_odd;
    end
  end

  // Start the fit five cycles after the last read of the window. By then the
  // last lag pair, which finishes at word 254, has passed the compare.
  assign fit_start = fit_delay[FIT_DELAY-1];

  // Form |phi(m+1) - phi(m-1)| and d/2 = 2 phi(m) - phi(m-1) - phi(m+1)
  assign forward = {1'b0, right} - {1'b0, left};
  assign backward = left - right;
  assign negative = forward[PHI_W];
  assign denominator = {best, 1'b0} - DIVISOR_W'(left) - DIVISOR_W'(right);

  // Divide, one quotient bit per cycle, for floor(64 |n| / d)
  assign trial = {1'b0, remainder} - {1'b0, divisor};
  assign quotient_bit = !trial[DIVISOR_W];
  assign last_step = dividing & (step == 3'd5);

  always_ff @(posedge gated_clk) begin
    if (fit_start) begin
      remainder <= DIVISOR_W'(negative ? backward : forward[PHI_W-1:0]);
      divisor <= denominator;
      est_lag <= best_lag;
      est_peak <= best[PHI_W-1:9];
      est_edge <= (best_lag == '0) | (best_lag == top_lag);
      fit_negative <= negative;
    end else if (dividing) begin
      remainder <= (quotient_bit ? trial[DIVISOR_W-1:0] : remainder) << 1;
      quotient <= {quotient[3:0], quotient_bit};
      if (last_step) begin
        est_frac <= (est_edge || divisor == '0) ? '0 : (fit_negative ? -{1'b0, fraction} : {1'b0, fraction});
      end
    end
  end

  // Limit the fraction to 32/64 of a sample
  assign quotient_all = {quotient, quotient_bit};
  assign fraction = quotient_all[5] ? 6'd32 : quotient_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      step <= '0;
      est_valid <= 1'b0;
    end else begin
      est_valid <= last_step;
      if (fit_start) begin
        dividing <= 1'b1;
        step <= '0;
      end else if (dividing) begin
        dividing <= !last_step;
        step <= step + 3'd1;
      end
    end
  end

endmodule
