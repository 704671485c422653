// Pilot generator miter

module pilot_gen_miter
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

  logic [1:0]                   read_enable;
  logic [1:0][7:0]              read_address;
  logic [1:0][LAG_W-1:0]        lag_base;
  logic [1:0][LAGS/2-1:0]       pilot_valid;
  logic [1:0][LAGS/2-1:0]       pilot_first;
  logic [1:0][LAGS/2-1:0]       pair_done;
  logic [1:0][LAGS/2-1:0][3:0]  pilot_symbol;
  logic [1:0]                   window_end;

  // Original and mutant on the same inputs
  trb_pilot_gen u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (pass_start),
    .pass_lag_base (pass_lag_base),
    .pass_length   (pass_length),
    .pass_last     (pass_last),
    .seed_x        (seed_x),
    .seed_y        (seed_y),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .lag_base      (lag_base[0]),
    .pilot_valid   (pilot_valid[0]),
    .pilot_first   (pilot_first[0]),
    .pair_done     (pair_done[0]),
    .pilot_symbol  (pilot_symbol[0]),
    .window_end    (window_end[0])
  );

  `MUTANT u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_start    (pass_start),
    .pass_lag_base (pass_lag_base),
    .pass_length   (pass_length),
    .pass_last     (pass_last),
    .seed_x        (seed_x),
    .seed_y        (seed_y),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .lag_base      (lag_base[1]),
    .pilot_valid   (pilot_valid[1]),
    .pilot_first   (pilot_first[1]),
    .pair_done     (pair_done[1]),
    .pilot_symbol  (pilot_symbol[1]),
    .window_end    (window_end[1])
  );

  // Compare every output in every cycle
  always_comb begin
    assert (read_enable[0] == read_enable[1]);
    assert (read_address[0] == read_address[1]);
    assert (lag_base[0] == lag_base[1]);
    assert (pilot_valid[0] == pilot_valid[1]);
    assert (pilot_first[0] == pilot_first[1]);
    assert (pair_done[0] == pair_done[1]);
    assert (pilot_symbol[0] == pilot_symbol[1]);
    assert (window_end[0] == window_end[1]);
  end

`ifdef M105
  // Keep the last-pass flag of the previous cycle
  logic pass_last_before;

  always_ff @(posedge clk)
    pass_last_before <= pass_last;

`ifndef FAULT
  // The last-pass flag changes only with a pass start, while no pass reads
  // or in a reset
  always_comb
    assume (pass_last == pass_last_before || pass_start || !read_enable[0] || !rst_n);

  // Tie the copies, whose flags differ only while no pass reads and at
  // the first word of a pass
  always_comb begin
    assert (u_original.symbol_start == u_mutant.symbol_start);
    assert (u_original.symbol_end == u_mutant.symbol_end);
    assert (u_original.seed_load == u_mutant.seed_load);
    assert (u_original.emit == u_mutant.emit);
    assert (u_original.emit_first == u_mutant.emit_first);
    assert (u_original.emit_last == u_mutant.emit_last);
    assert (u_original.lfsr_x == u_mutant.lfsr_x);
    assert (u_original.lfsr_y == u_mutant.lfsr_y);
    assert (u_original.pilot_last == u_mutant.pilot_last);
    if (read_enable[0] && read_address[0] != '0)
      assert (u_original.last_pass == u_mutant.last_pass);
  end
`endif
`endif

endmodule
