// Peak fit miter

module peak_fit_miter
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  pair_valid,
  input  logic [LAG_W-1:0]      pair_lag,
  input  logic [3:0][ACC_W-1:5] magnitude_even,
  input  logic [3:0][ACC_W-1:5] magnitude_odd,
  input  logic                  window_end
);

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
  // Mark a reset that no lag pair has followed yet, power-up included
  logic lag_unsettled = 1'b1;
  logic [LAG_W-1:0] pair_lag_before;
  logic rst_n_before;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lag_unsettled <= 1'b1;
    else if (pair_valid)
      lag_unsettled <= 1'b0;
    pair_lag_before <= pair_lag;
    rst_n_before <= rst_n;
  end

  // A window ends only after a lag pair since the last reset, and the lag
  // changes only with a pair or after a reset
  always_comb begin
`ifndef FAULT
    assume (!(window_end && lag_unsettled));
`endif
    assume (pair_lag == pair_lag_before || pair_valid || !rst_n_before);
  end

`ifndef FAULT
  // Mark a compare since the last reset
  logic compared;

  always_ff @(posedge clk)
    if (!rst_n)
      compared <= 1'b0;
    else if (u_original.phi_valid)
      compared <= 1'b1;

  // Bit 5 of the lag after phi_lag and square_lag
  logic phi_bit;
  logic square_bit;

  assign phi_bit = u_original.phi_lag[5] ^ (&u_original.phi_lag[4:0]);
  assign square_bit = u_original.square_lag[5] ^ (&u_original.square_lag[4:0]);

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

  // Keep bit 5 of the lag stages in step with top_lag after a compare
  always_comb begin
    if (lag_unsettled) begin
      assert (u_original.fit_delay == '0);
      assert (!u_original.dividing);
    end
    if (!compared) begin
      assert (u_original.fit_delay[4:1] == '0);
      assert (!u_original.dividing);
    end
    if (!lag_unsettled && !compared)
      assert (u_original.square_valid || u_original.phi_valid);
    if (compared) begin
      assert (u_original.top_lag[5] == u_mutant.top_lag[5]);
      if (!u_original.phi_valid)
        assert (phi_bit == u_original.top_lag[5]);
      if (!u_original.square_valid && !u_original.phi_valid)
        assert (square_bit == u_original.top_lag[5]);
      if (!u_original.square_valid && u_original.phi_valid)
        assert (square_bit == phi_bit);
      if (!u_original.square_valid)
        assert (u_original.square_lag == pair_lag_before);
    end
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
