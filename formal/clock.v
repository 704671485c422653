// Proof clock

module proof_clock;

  // Toggle clk on every step of the solver
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  `TOP u_top (.clk(clk));

endmodule
