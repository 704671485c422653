// Kit clock gate for proofs

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_held;

  // Hold the enable while the clock is high
  always_latch
    if (!CLK)
      enable_held = ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
