// Input stage

module trb_input_stage
  import trb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [511:0]            s_axis_tdata,
  input  logic                    s_axis_tvalid,
  input  logic                    s_axis_tuser,
  input  logic [7:0]              armed,
  input  logic [7:0][INDEX_W-1:0] offset,
  output logic [511:0]            beat_data,
  output logic                    beat_valid,
  output logic                    beat_user,
  output logic                    sample_accept,
  output logic [7:0]              frame_low,
  output logic [7:0]              ctl_capture
);

  // Accept beats only out of reset
  logic beat_accept;

  assign beat_accept = s_axis_tvalid & rst_n;
  assign sample_accept = beat_accept & ~s_axis_tuser;

  // Register the beat
  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_valid <= beat_accept;
  end

  // Count the sample beats
  // The counter follows the input register, so the port never reaches its
  // carry chain. The index of the port beat is the count plus the held beat.
  logic [INDEX_W-1:0] frame_count;
  logic [INDEX_W-1:0] frame_ahead;
  logic               sample_held;

  assign sample_held = beat_valid & ~beat_user;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_count <= '0;
    else if (sample_held)
      frame_count <= frame_count + 1'b1;
  end

  assign frame_ahead = frame_count + 1'b1;
  assign frame_low = sample_held ? frame_ahead[7:0] : frame_count[7:0];

  // Detect the window start
  logic [7:0] window_start;

  for (genvar lane = 0; lane < 8; lane++) begin : g_window
    logic offset_match;

    // Compare both candidate indices, so the adder stays off the match. The
    // kept net holds the register-only part apart, so the port beat meets
    // one gate.
    (* keep *) logic start_ready;

    assign offset_match = sample_held ? frame_ahead == offset[lane] : frame_count == offset[lane];
    assign start_ready = armed[lane] & offset_match;
    assign window_start[lane] = sample_accept & start_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctl_capture <= '0;
    else
      ctl_capture <= window_start;
  end

endmodule
