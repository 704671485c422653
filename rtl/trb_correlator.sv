// Pilot lag correlator

module trb_correlator
  import trb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [63:0]                  read_data,
  input  logic [LAGS/2-1:0]            pilot_valid,
  input  logic [LAGS/2-1:0]            pilot_first,
  input  logic [LAGS/2-1:0]            pair_done,
  input  logic [LAGS/2-1:0][3:0]       pilot_symbol,
  input  logic [LAG_W-1:0]             lag_base,
  output logic                         pair_valid,
  output logic [LAG_W-1:0]             pair_lag,
  output logic [3:0][ACC_W-1:5]        magnitude_even,
  output logic [3:0][ACC_W-1:5]        magnitude_odd
);

  localparam int PAIRS = LAGS / 2;
  localparam int SUM_W = ACC_W - 5;

  logic [PAIRS-1:0][7:0][SUM_W-1:0] pair_sum;
  logic [7:0][SUM_W-1:0]            finished_sum;
  logic [7:0][SUM_W-1:0]            magnitude;

  // Accumulate lags 2d and 2d+1 from samples 0 and 1 of each word
  for (genvar d = 0; d < PAIRS; d++) begin : g_pair
    logic                       gated_clk;
    logic [1:0][3:0][ACC_W-1:0] accumulator;

    // Clock the pair only while it takes terms
    trb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (pilot_valid[d] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // Add conj(p) r = (sI I + sQ Q) + j (sI Q - sQ I), where a pilot bit 1
    // stands for a sign of -1
    for (genvar s = 0; s < 2; s++) begin : g_sample
      for (genvar q = 0; q < 2; q++) begin : g_polarization
        logic [ACC_W-1:0] sample_i;
        logic [ACC_W-1:0] sample_q;
        logic             negate_i;
        logic             negate_q;

        assign sample_i = ACC_W'(signed'(read_data[32*q + 16*s +: 8]));
        assign sample_q = ACC_W'(signed'(read_data[32*q + 16*s + 8 +: 8]));
        assign negate_i = pilot_symbol[d][2*q];
        assign negate_q = pilot_symbol[d][2*q + 1];

        always_ff @(posedge gated_clk) begin
          accumulator[s][2*q] <= (pilot_first[d] ? '0 : accumulator[s][2*q])
                                 + (sample_i ^ {ACC_W{negate_i}}) + (sample_q ^ {ACC_W{negate_q}})
                                 + ACC_W'(negate_i) + ACC_W'(negate_q);
          accumulator[s][2*q + 1] <= (pilot_first[d] ? '0 : accumulator[s][2*q + 1])
                                     + (sample_q ^ {ACC_W{negate_i}}) + (sample_i ^ {ACC_W{!negate_q}})
                                     + ACC_W'(negate_i) + ACC_W'(!negate_q);
        end
      end
    end

    // Offer the top bits of a finished pair, zero otherwise
    for (genvar c = 0; c < 8; c++) begin : g_sum
      assign pair_sum[d][c] = pair_done[d] ? accumulator[c / 4][c % 4][ACC_W-1:5] : '0;
    end
  end

  // Merge the pairs, of which at most one has finished
  always_comb begin
    finished_sum = '0;
    for (int d = 0; d < PAIRS; d++) begin
      finished_sum = finished_sum | pair_sum[d];
    end
  end

  // Keep only the magnitudes, because the peak search squares them.
  // The magnitude of -2048 is 2048, which still fits in 12 bits.
  for (genvar c = 0; c < 8; c++) begin : g_magnitude
    assign magnitude[c] = finished_sum[c][SUM_W-1] ? -finished_sum[c] : finished_sum[c];
  end

  // Register the finished pair and its even lag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= |pair_done;
    end
    if (pair_done[0]) begin
      pair_lag <= lag_base;
    end else if (|pair_done) begin
      pair_lag <= pair_lag + LAG_W'(2);
    end
    magnitude_even <= magnitude[3:0];
    magnitude_odd <= magnitude[7:4];
  end

`ifndef SYNTHESIS
  // Check only after the first reset of at least four cycles, as the state
  // before it is arbitrary. From a random start, the level above's reset
  // synchronizer gives out random levels for its first cycles, and a short
  // low among them does not reset this unit.
  logic [2:0] reset_run = 3'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;

  always_ff @(posedge clk)
    if (!rst_n && reset_run >= 3'd3)
      reset_seen <= 1'b1;

  // Pairs finish one at a time
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (pair_done & (pair_done - 1'b1)) == '0);
`endif

endmodule
