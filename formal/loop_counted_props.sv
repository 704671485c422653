// Counted flags of ECO 2 against a cleared reference

module loop_counted_props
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
  input  logic                     tune_acknowledge
);

  trb_loop u_loop (
    .clk               (clk),
    .rst_n             (rst_n),
    .ref_reset_n       (ref_reset_n),
    .report_valid      (report_valid),
    .report_hit        (report_hit),
    .report_error      (report_error),
    .report_error_sum  (report_error_sum),
    .report_cycle      (report_cycle),
    .track_start       (track_start),
    .state             (state),
    .static_offset     (static_offset),
    .gain_phase        (gain_phase),
    .gain_int          (gain_int),
    .gain_prop         (gain_prop),
    .tune_base         (tune_base),
    .tune_acknowledge  (tune_acknowledge),
    .hit_counts        (),
    .ph_load           (),
    .ph_word           (),
    .slip              (),
    .tune_request      (),
    .tune_request_word ()
  );

  // Mark the first reset, power-up state being arbitrary before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  // Clear the reference flags on reset and period end, as the first form of the rule did
  logic [7:0] counted_cleared;

  always_ff @(posedge clk)
    if (!rst_n || u_loop.period_end)
      counted_cleared <= '0;
    else
      counted_cleared <= counted_cleared | u_loop.first_hit;

  // Check the flags and what the acquisition is told in every cycle after reset
  always_comb
    if (reset_seen) begin
      assert (u_loop.counted == counted_cleared);
      assert (u_loop.hit_counts == ~counted_cleared);
    end

endmodule
