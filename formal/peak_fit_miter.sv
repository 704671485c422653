// Peak fit miter

module peak_fit_miter
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_in,
  input  logic                  clear_in,
  input  logic                  pair_valid_in,
  input  logic [LAG_W-1:0]      pair_lag_in,
  input  logic [3:0][ACC_W-1:5] magnitude_even_in,
  input  logic [3:0][ACC_W-1:5] magnitude_odd_in,
  input  logic                  window_end_in
);

  logic                  rst_n;
  logic                  clear;
  logic                  pair_valid;
  logic [LAG_W-1:0]      pair_lag;
  logic [3:0][ACC_W-1:5] magnitude_even;
  logic [3:0][ACC_W-1:5] magnitude_odd;
  logic                  window_end;

  // Register the inputs, as the units that drive them do
  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
    clear <= clear_in;
    pair_valid <= pair_valid_in;
    pair_lag <= pair_lag_in;
    magnitude_even <= magnitude_even_in;
    magnitude_odd <= magnitude_odd_in;
    window_end <= window_end_in;
  end

  logic [1:0]                 est_valid;
  logic [1:0][LAG_W-1:0]      est_lag;
  logic [1:0][FRAC_W-1:0]     est_frac;
  logic [1:0][PEAK_W-1:0]     est_peak;
  logic [1:0]                 est_edge;

  // Original and mutant on the same inputs, functional mode
  trb_peak_fit u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clear          (clear),
    .pair_valid     (pair_valid),
    .pair_lag       (pair_lag),
    .magnitude_even (magnitude_even),
    .magnitude_odd  (magnitude_odd),
    .window_end     (window_end),
    .est_valid      (est_valid[0]),
    .est_lag        (est_lag[0]),
    .est_frac       (est_frac[0]),
    .est_peak       (est_peak[0]),
    .est_edge       (est_edge[0])
  );

  `MUTANT u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .clear          (clear),
    .pair_valid     (pair_valid),
    .pair_lag       (pair_lag),
    .magnitude_even (magnitude_even),
    .magnitude_odd  (magnitude_odd),
    .window_end     (window_end),
    .est_valid      (est_valid[1]),
    .est_lag        (est_lag[1]),
    .est_frac       (est_frac[1]),
    .est_peak       (est_peak[1]),
    .est_edge       (est_edge[1])
  );

`ifdef FAULT
  // Keep the magnitudes small, so that a bounded search reaches the fit
  always_comb
    for (int c = 0; c < 4; c++) begin
      assume (magnitude_even[c] < 4);
      assume (magnitude_odd[c] < 4);
    end
`endif

  // Compare every output in every cycle
  always_comb begin
    assert (est_valid[0] == est_valid[1]);
    assert (est_lag[0] == est_lag[1]);
    assert (est_frac[0] == est_frac[1]);
    assert (est_peak[0] == est_peak[1]);
    assert (est_edge[0] == est_edge[1]);
  end

`ifdef M91
`ifndef FAULT
  // Tie the registers that both copies load
  always_comb begin
    assert (u_original.square_valid == u_mutant.square_valid);
    assert (u_original.phi_valid == u_mutant.phi_valid);
    assert (u_original.fit_delay == u_mutant.fit_delay);
    assert (u_original.found == u_mutant.found);
    assert (u_original.right_pending == u_mutant.right_pending);
    assert (u_original.dividing == u_mutant.dividing);
    assert (u_original.step == u_mutant.step);
    assert (u_original.previous_odd == u_mutant.previous_odd);
    assert (u_original.top_lag == u_mutant.top_lag);
    assert (u_original.best == u_mutant.best);
    assert (u_original.best_lag == u_mutant.best_lag);
    assert (u_original.left == u_mutant.left);
    assert (u_original.right == u_mutant.right);
    assert (u_original.remainder == u_mutant.remainder);
    assert (u_original.divisor == u_mutant.divisor);
    assert (u_original.fit_negative == u_mutant.fit_negative);
    assert (u_original.quotient == u_mutant.quotient);
  end

  // Tie the stages that the mutant loads in every cycle while they are valid
  always_comb begin
    if (u_original.square_valid) begin
      assert (u_original.square == u_mutant.square);
      assert (u_original.square_lag == u_mutant.square_lag);
    end
    if (u_original.phi_valid) begin
      assert (u_original.phi_even == u_mutant.phi_even);
      assert (u_original.phi_odd == u_mutant.phi_odd);
      assert (u_original.phi_lag == u_mutant.phi_lag);
    end
  end
`endif
`endif

`ifdef M25
  // Count the cycles since the last lag pair and the last window end. A
  // reset restarts the pair count at its limit.
  logic [2:0] pair_age = 3'd7;
  logic [4:0] end_age = 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_age <= 3'd7;
    else if (pair_valid)
      pair_age <= 3'd0;
    else if (pair_age != 3'd7)
      pair_age <= pair_age + 3'd1;
    if (window_end)
      end_age <= 5'd0;
    else if (end_age != 5'd31)
      end_age <= end_age + 5'd1;
  end

  // A lag pair comes in the seven cycles up to each window end and none
  // three or four cycles after it, and window ends are 16 cycles apart
`ifndef FAULT
  always_comb begin
    assume (!window_end || pair_valid || pair_age < 3'd6);
    assume (!window_end || end_age >= 5'd15);
  end
`endif
  always_comb
    assume (!(pair_valid && rst_n && (end_age == 5'd2 || end_age == 5'd3)));

`ifndef FAULT
  // Tie the copies, which differ only in bit 5 of top_lag
  always_comb begin
    assert (u_original.u_clock_gate.u_icg.enable_held == u_mutant.u_clock_gate.u_icg.enable_held);
    assert (u_original.square_valid == u_mutant.square_valid);
    assert (u_original.phi_valid == u_mutant.phi_valid);
    assert (u_original.fit_delay == u_mutant.fit_delay);
    assert (u_original.dividing == u_mutant.dividing);
    assert (u_original.step == u_mutant.step);
    assert (u_original.found == u_mutant.found);
    assert (u_original.right_pending == u_mutant.right_pending);
    assert (u_original.square == u_mutant.square);
    assert (u_original.square_lag == u_mutant.square_lag);
    assert (u_original.phi_even == u_mutant.phi_even);
    assert (u_original.phi_odd == u_mutant.phi_odd);
    assert (u_original.phi_lag == u_mutant.phi_lag);
    assert (u_original.previous_odd == u_mutant.previous_odd);
    assert (u_original.top_lag[8:6] == u_mutant.top_lag[8:6]);
    assert (u_original.top_lag[4:0] == u_mutant.top_lag[4:0]);
    assert (u_original.best == u_mutant.best);
    assert (u_original.best_lag == u_mutant.best_lag);
    assert (u_original.left == u_mutant.left);
    assert (u_original.right == u_mutant.right);
    assert (u_original.remainder == u_mutant.remainder);
    assert (u_original.divisor == u_mutant.divisor);
    assert (u_original.fit_negative == u_mutant.fit_negative);
    assert (u_original.quotient == u_mutant.quotient);
  end

  // Clear a set bit by a compare before the fit reads it
  logic differs;

  assign differs = u_original.top_lag[5] != u_mutant.top_lag[5];

  always_comb begin
    if (differs) begin
      if (!u_original.square_valid && !u_original.phi_valid)
        assert (pair_age == 3'd7 || (end_age >= 5'd5 && end_age <= 5'(pair_age) + 5'd8));
      assert (!u_original.fit_delay[4]);
      assert (!u_original.fit_delay[3] || u_original.phi_valid);
      assert (!u_original.fit_delay[2] || u_original.phi_valid || u_original.square_valid);
      assert (!u_original.fit_delay[1] || u_original.phi_valid || u_original.square_valid || pair_valid);
      assert (!u_original.fit_delay[0] || u_original.phi_valid || u_original.square_valid || pair_valid || pair_age < 3'd6);
    end
    for (int i = 0; i < 5; i++)
      if (u_original.fit_delay[i])
        assert (end_age == 5'(i));
    if (u_original.dividing)
      assert (end_age == 5'd5 + 5'(u_original.step));
  end
`endif
`endif

`ifdef M15
  // Mark a reset that no clear has followed yet
  logic reset_pending;

  always_ff @(posedge clk)
    if (clear)
      reset_pending <= 1'b0;
    else if (!rst_n)
      reset_pending <= 1'b1;

`ifndef FAULT
  // No lag pair arrives between a reset and the next clear
  always_comb
    assume (!(pair_valid && rst_n && reset_pending && !clear));

  // Tie the copies, whose search state differs only after a reset
  always_comb begin
    assert (u_original.u_clock_gate.u_icg.enable_held == u_mutant.u_clock_gate.u_icg.enable_held);
    assert (u_original.square_valid == u_mutant.square_valid);
    assert (u_original.phi_valid == u_mutant.phi_valid);
    assert (u_original.fit_delay == u_mutant.fit_delay);
    assert (u_original.dividing == u_mutant.dividing);
    assert (u_original.step == u_mutant.step);
    assert (u_original.square == u_mutant.square);
    assert (u_original.square_lag == u_mutant.square_lag);
    assert (u_original.phi_even == u_mutant.phi_even);
    assert (u_original.phi_odd == u_mutant.phi_odd);
    assert (u_original.phi_lag == u_mutant.phi_lag);
    assert (u_original.previous_odd == u_mutant.previous_odd);
    assert (u_original.top_lag == u_mutant.top_lag);
    assert (u_original.best == u_mutant.best);
    assert (u_original.best_lag == u_mutant.best_lag);
    assert (u_original.left == u_mutant.left);
    assert (u_original.right == u_mutant.right);
    assert (u_original.remainder == u_mutant.remainder);
    assert (u_original.divisor == u_mutant.divisor);
    assert (u_original.fit_negative == u_mutant.fit_negative);
    assert (u_original.quotient == u_mutant.quotient);
    if (!reset_pending) begin
      assert (u_original.found == u_mutant.found);
      assert (u_original.right_pending == u_mutant.right_pending);
    end
    else begin
      assert (!u_original.square_valid);
      assert (!u_original.phi_valid);
    end
  end
`endif
`endif

endmodule
