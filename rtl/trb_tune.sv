// Tuning handshake, refclk side

module trb_tune (
  input  logic        refclk,
  input  logic        ref_rst_n,
  input  logic        request,
  input  logic [23:0] request_word,
  input  logic        tune_ack,
  output logic [23:0] tune_word,
  output logic        tune_req,
  output logic        acknowledge,
  output logic        reset_n
);

  // Synchronize the reset and the request
  logic request_sync;

  trb_sync u_sync_reset (
    .clk (refclk),
    .d   (ref_rst_n),
    .q   (reset_n)
  );

  trb_sync u_sync_request (
    .clk (refclk),
    .d   (request),
    .q   (request_sync)
  );

  // Sample the acknowledge of the synthesizer
  logic ack_sample;

  always_ff @(posedge refclk) begin
    if (!reset_n)
      ack_sample <= 1'b0;
    else
      ack_sample <= tune_ack;
  end

  // Run the four-phase handshake
  always_ff @(posedge refclk) begin
    if (!reset_n) begin
      tune_word <= '0;
      tune_req <= 1'b0;
      acknowledge <= 1'b0;
    end
    else if (!tune_req && !acknowledge && request_sync) begin
      tune_word <= request_word;
      tune_req <= 1'b1;
    end
    else if (tune_req && ack_sample) begin
      tune_req <= 1'b0;
      acknowledge <= 1'b1;
    end
    else if (acknowledge && !request_sync && !ack_sample)
      acknowledge <= 1'b0;
  end

endmodule
