// Pilot window capture

module trb_capture
  import trb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       sample_valid,
  output logic       write_enable,
  output logic [7:0] write_address
);

  logic       active;
  logic [7:0] count;
  logic       capturing;
  logic       gate_enable;
  logic       gated_clk;

  // Write the start beat and the next 255 sample beats
  assign capturing = start | active;
  assign write_enable = sample_valid & capturing;
  assign write_address = start ? 8'd0 : count;

  // Gate the counter outside a window
  assign gate_enable = capturing | !rst_n;

  trb_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Advance the word count
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else begin
      active <= capturing & !(write_enable & (write_address == 8'(WINDOW - 1)));
      count <= write_address + {7'd0, write_enable};
    end
  end

endmodule
