// Partition configuration registers

module trb_part_config
  import trb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   beat_valid,
  input  logic                   beat_user,
  input  logic [127:0]           beat_data,
  output logic [1:0][SEED_W-1:0] seed_x,
  output logic [1:0][SEED_W-1:0] seed_y
);

  for (genvar j = 0; j < 2; j++) begin : g_lane
    logic write_seed;

    // Decode a SEED write in the lane
    assign write_seed = beat_valid & beat_user & beat_data[64*j + 8] & (beat_data[64*j +: 8] == REG_SEED);

    // Hold the seeds of both polarizations
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        seed_x[j] <= SEED_X_RESET;
        seed_y[j] <= SEED_Y_RESET;
      end else if (write_seed) begin
        seed_x[j] <= beat_data[64*j + 32 +: SEED_W];
        seed_y[j] <= beat_data[64*j + 48 +: SEED_W];
      end
    end
  end

endmodule
