// Interpolator miter

module interpolator_miter
  import trb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [15:0] sample_0,
  input  logic [15:0] sample_1,
  input  logic        ph_load,
  input  logic [7:0]  ph_word
);

  logic [1:0][15:0] symbol;
  logic [1:0]       symbol_valid;

  // Original and mutant on the same inputs
  trb_interpolator u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_0     (sample_0),
    .sample_1     (sample_1),
    .ph_load      (ph_load),
    .ph_word      (ph_word),
    .symbol       (symbol[0]),
    .symbol_valid (symbol_valid[0])
  );

  `MUTANT u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (sample_valid),
    .sample_0     (sample_0),
    .sample_1     (sample_1),
    .ph_load      (ph_load),
    .ph_word      (ph_word),
    .symbol       (symbol[1]),
    .symbol_valid (symbol_valid[1])
  );

  // Compare every output in every cycle
  always_comb begin
    assert (symbol[0] == symbol[1]);
    assert (symbol_valid[0] == symbol_valid[1]);
  end

  // Count the sample beats since a reset up to two, power-up included
  logic [1:0] beat_count = 2'd0;

  always_ff @(posedge clk)
    if (!rst_n)
      beat_count <= 2'd0;
    else if (sample_valid && beat_count != 2'd2)
      beat_count <= beat_count + 2'd1;

`ifdef FAULT
  // Load only 0xE0 (delay 7, fraction 0), whose weights are constants, so
  // that a bounded search does not have to compare multipliers
  always_comb
    assume (ph_word == 8'he0);
`else
  // No phase load out of reset before the cycle of the second sample beat,
  // proved on trb_top
  always_comb
    assume (!(ph_load && rst_n && beat_count + 2'(sample_valid) < 2'd2));

  // Tie the phase, the history and the pipeline of both copies. The entry that
  // the reset missed differs as history[6] until the first beat and then as
  // history[8] until the second, while the reset phase reads neither.
  always_comb begin
    assert (u_original.phase == u_mutant.phase);
    for (int index = 0; index < 9; index++)
      if (index != 6 && index != 8)
        assert (u_original.history[index] == u_mutant.history[index]);
    if (u_original.history[6] != u_mutant.history[6])
      assert (beat_count == 2'd0 && u_original.phase == PHASE_RESET);
    if (u_original.history[8] != u_mutant.history[8])
      assert (beat_count == 2'd1 && u_original.phase == PHASE_RESET);
    for (int index = 0; index < 4; index++)
      assert (u_original.tap[index] == u_mutant.tap[index]);
    assert (u_original.weight_0 == u_mutant.weight_0);
    assert (u_original.weight_1 == u_mutant.weight_1);
    assert (u_original.weight_2 == u_mutant.weight_2);
    assert (u_original.weight_3 == u_mutant.weight_3);
    assert (u_original.tap_valid == u_mutant.tap_valid);
    assert (u_original.g_component[0].product_0 == u_mutant.g_component[0].product_0);
    assert (u_original.g_component[0].product_1 == u_mutant.g_component[0].product_1);
    assert (u_original.g_component[0].product_2 == u_mutant.g_component[0].product_2);
    assert (u_original.g_component[0].product_3 == u_mutant.g_component[0].product_3);
    assert (u_original.g_component[1].product_0 == u_mutant.g_component[1].product_0);
    assert (u_original.g_component[1].product_1 == u_mutant.g_component[1].product_1);
    assert (u_original.g_component[1].product_2 == u_mutant.g_component[1].product_2);
    assert (u_original.g_component[1].product_3 == u_mutant.g_component[1].product_3);
    assert (u_original.g_component[0].rounded == u_mutant.g_component[0].rounded);
    assert (u_original.g_component[1].rounded == u_mutant.g_component[1].rounded);
  end
`endif

endmodule
