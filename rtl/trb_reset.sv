// Reset synchronizer

module trb_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n,
  output logic part_reset_n
);

  // Synchronize the clk domain reset
  trb_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  // Delay the partition reset by one register
  always_ff @(posedge clk)
    part_reset_n <= reset_n;

endmodule
