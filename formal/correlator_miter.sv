// Correlator miter

module correlator_miter
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [63:0]            read_data,
  input  logic [LAGS/2-1:0]      pilot_valid,
  input  logic [LAGS/2-1:0]      pilot_first,
  input  logic [LAGS/2-1:0]      pair_done,
  input  logic [LAGS/2-1:0][3:0] pilot_symbol,
  input  logic [LAG_W-1:0]       lag_base
);

  localparam int LAST = LAGS / 2 - 1;

  logic [1:0]                    pair_valid;
  logic [1:0][LAG_W-1:0]         pair_lag;
  logic [1:0][3:0][ACC_W-1:5]    magnitude_even;
  logic [1:0][3:0][ACC_W-1:5]    magnitude_odd;

  // Original and mutant on the same inputs, functional mode
  trb_correlator u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .read_data      (read_data),
    .pilot_valid    (pilot_valid),
    .pilot_first    (pilot_first),
    .pair_done      (pair_done),
    .pilot_symbol   (pilot_symbol),
    .lag_base       (lag_base),
    .pair_valid     (pair_valid[0]),
    .pair_lag       (pair_lag[0]),
    .magnitude_even (magnitude_even[0]),
    .magnitude_odd  (magnitude_odd[0])
  );

  `MUTANT u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .read_data      (read_data),
    .pilot_valid    (pilot_valid),
    .pilot_first    (pilot_first),
    .pair_done      (pair_done),
    .pilot_symbol   (pilot_symbol),
    .lag_base       (lag_base),
    .pair_valid     (pair_valid[1]),
    .pair_lag       (pair_lag[1]),
    .magnitude_even (magnitude_even[1]),
    .magnitude_odd  (magnitude_odd[1])
  );

  // Compare every output in every cycle
  always_comb begin
    assert (pair_valid[0] == pair_valid[1]);
    assert (pair_lag[0] == pair_lag[1]);
    assert (magnitude_even[0] == magnitude_even[1]);
    assert (magnitude_odd[0] == magnitude_odd[1]);
  end

  // Keep the last pair's flags of the previous cycle
  logic last_valid_before;

  always_ff @(posedge clk)
    last_valid_before <= pilot_valid[LAST];

  // Follow a run of terms of the last pair from its first term
  logic last_run;

  always_ff @(posedge clk)
    if ((pilot_valid[LAST] || !rst_n) && pilot_first[LAST])
      last_run <= 1'b1;
    else if (!pilot_valid[LAST] && rst_n)
      last_run <= 1'b0;

`ifndef FAULT
  // Terms of a run follow each other, and the read follows the last term
  always_comb begin
    assume (!(pilot_valid[LAST] && !pilot_first[LAST]) || last_valid_before);
    assume (!pair_done[LAST] || last_valid_before);
  end
`endif

`ifndef FAULT
  // Tie the pairs that both copies clock alike, and the last pair during a run
  always_comb begin
    assert (!last_valid_before || last_run);
    assert (u_original.g_pair[0].accumulator == u_mutant.g_pair[0].accumulator);
    assert (u_original.g_pair[1].accumulator == u_mutant.g_pair[1].accumulator);
    assert (u_original.g_pair[2].accumulator == u_mutant.g_pair[2].accumulator);
    if (last_run)
      assert (u_original.g_pair[LAST].accumulator == u_mutant.g_pair[LAST].accumulator);
  end
`endif

endmodule
