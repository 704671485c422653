// Partition properties

module part_props
  import trb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [127:0]          s_tdata,
  input  logic                  s_tvalid,
  input  logic                  s_tuser,
  input  logic [1:0]            ph_load,
  input  logic [2*PHASE_W-1:0]  ph_word,
  input  logic [1:0]            ctl_capture,
  input  logic [1:0]            ctl_pass,
  input  logic [2*LAG_W-1:0]    ctl_lag_base,
  input  logic [2*LENGTH_W-1:0] ctl_length,
  input  logic [1:0]            ctl_last
);

  trb_part u_part (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (),
    .s_tdata      (s_tdata),
    .s_tvalid     (s_tvalid),
    .s_tuser      (s_tuser),
    .m_tdata      (),
    .m_tvalid     (),
    .est_valid    (),
    .est_lag      (),
    .est_frac     (),
    .est_peak     (),
    .est_edge     (),
    .ph_load      (ph_load),
    .ph_word      (ph_word),
    .ctl_capture  (ctl_capture),
    .ctl_pass     (ctl_pass),
    .ctl_lag_base (ctl_lag_base),
    .ctl_length   (ctl_length),
    .ctl_last     (ctl_last)
  );

`ifdef CLEAR_AFTER_RESET
  // Mark a reset at the ports that no capture has followed yet, power-up included
  logic port_reset_pending = 1'b1;

  always_ff @(posedge clk)
    if (ctl_capture[0])
      port_reset_pending <= 1'b0;
    else if (!rst_n)
      port_reset_pending <= 1'b1;

  // Mark the same at the peak fit's inputs
  logic fit_reset_pending = 1'b1;

  always_ff @(posedge clk)
    if (u_part.ctl_capture_q[0])
      fit_reset_pending <= 1'b0;
    else if (!u_part.rst_n_q)
      fit_reset_pending <= 1'b1;

  // No pass starts between a reset and the next capture, proved on trb_top
`ifndef FAULT
  always_comb
    assume (!(ctl_pass[0] && port_reset_pending && !ctl_capture[0]));
`endif

  // No lag pair reaches the fit between a reset and the next clear
  always_comb
    assert (!(u_part.pair_valid[0] && u_part.rst_n_q && fit_reset_pending && !u_part.ctl_capture_q[0]));
`endif

`ifdef FIT_WINDOW
  // Pass lengths of 8 or more that end by word 251, the last pass exactly
  // there, proved on trb_top
`ifndef FAULT
  always_comb
    assume (!ctl_pass[0] || (ctl_length[LENGTH_W-1:0] >= 8'd8
            && {1'b0, ctl_lag_base[LAG_W-1:1]} + {1'b0, ctl_length[LENGTH_W-1:0]} <= 9'(WINDOW - LAGS / 2)
            && (!ctl_last[0] || {1'b0, ctl_lag_base[LAG_W-1:1]} + {1'b0, ctl_length[LENGTH_W-1:0]} == 9'(WINDOW - LAGS / 2))));
`endif

  // Count the cycles since the last lag pair and the last window end at the
  // peak fit. A reset restarts the pair count at its limit.
  logic [2:0] pair_age = 3'd7;
  logic [4:0] end_age = 5'd31;

  always_ff @(posedge clk) begin
    if (!u_part.rst_n_q)
      pair_age <= 3'd7;
    else if (u_part.pair_valid[0])
      pair_age <= 3'd0;
    else if (pair_age != 3'd7)
      pair_age <= pair_age + 3'd1;
    if (u_part.window_end[0])
      end_age <= 5'd0;
    else if (end_age != 5'd31)
      end_age <= end_age + 5'd1;
  end

  // A lag pair comes in the seven cycles up to each window end and none
  // three or four cycles after it, and window ends are 16 cycles apart
  always_comb begin
    assert (!u_part.window_end[0] || u_part.pair_valid[0] || pair_age < 3'd6);
    assert (!u_part.window_end[0] || end_age >= 5'd15);
    assert (!(u_part.pair_valid[0] && u_part.rst_n_q && (end_age == 5'd2 || end_age == 5'd3)));
  end

`ifndef FAULT
  // Tie the pass in progress to its parameters and to the window end
  always_comb begin
    if (u_part.u_pilot_gen0.read_enable) begin
      assert (u_part.u_pilot_gen0.symbol_end >= 9'd8);
      assert (u_part.u_pilot_gen0.symbol_start < u_part.u_pilot_gen0.symbol_end);
      assert (u_part.u_pilot_gen0.symbol_end <= 9'(WINDOW - LAGS / 2));
      if (u_part.u_pilot_gen0.last_pass)
        assert (u_part.u_pilot_gen0.symbol_end == 9'(WINDOW - LAGS / 2));
      if (end_age < 5'd15)
        assert (u_part.u_pilot_gen0.read_address <= 8'(end_age) + 8'd1);
    end
  end
`endif
`endif

endmodule
