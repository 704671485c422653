// Pilot generator properties

module pilot_gen_props
  import trb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pass_start,
  input  logic [LAG_W-1:0]    pass_lag_base,
  input  logic [LENGTH_W-1:0] pass_length,
  input  logic                pass_last,
  input  logic [SEED_W-1:0]   seed_x,
  input  logic [SEED_W-1:0]   seed_y
);

  localparam int LAST = LAGS / 2 - 1;

  logic                       read_enable;
  logic [7:0]                 read_address;
  logic [LAG_W-1:0]           lag_base;
  logic [LAGS/2-1:0]          pilot_valid;
  logic [LAGS/2-1:0]          pilot_first;
  logic [LAGS/2-1:0]          pair_done;
  logic [LAGS/2-1:0][3:0]     pilot_symbol;
  logic                       window_end;

  `PILOT_GEN u_pilot_gen (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (pass_start),
    .pass_lag_base (pass_lag_base),
    .pass_length   (pass_length),
    .pass_last     (pass_last),
    .seed_x        (seed_x),
    .seed_y        (seed_y),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .lag_base      (lag_base),
    .pilot_valid   (pilot_valid),
    .pilot_first   (pilot_first),
    .pair_done     (pair_done),
    .pilot_symbol  (pilot_symbol),
    .window_end    (window_end)
  );

  // Keep the last pair's valid of the previous cycle
  logic last_valid_before = 1'b0;

  always_ff @(posedge clk)
    last_valid_before <= pilot_valid[LAST];

`ifdef RUNS
  // Terms of a run follow each other, and the read follows the last term
  always_comb begin
    assert (!(pilot_valid[LAST] && !pilot_first[LAST]) || last_valid_before);
    assert (!pair_done[LAST] || last_valid_before);
  end
`endif

endmodule
