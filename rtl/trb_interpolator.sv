// Polyphase interpolator

module trb_interpolator
  import trb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [15:0] sample_0,
  input  logic [15:0] sample_1,
  input  logic        ph_load,
  input  logic [7:0]  ph_word,
  output logic [15:0] symbol,
  output logic        symbol_valid
);

  localparam int HISTORY = 9;
  localparam int WINDOW_SAMPLES = HISTORY + 2;

  // Cubic Lagrange weight of one tap, rounded half away from zero
  function automatic int lagrange_weight(int tap, int fraction);
    int u;
    int numerator;
    int denominator;
    int magnitude;
    u = -fraction;
    case (tap)
      0: begin
        numerator = -((u + 32) * u * (u - 32));
        denominator = 1536;
      end
      1: begin
        numerator = (u + 64) * u * (u - 32);
        denominator = 512;
      end
      2: begin
        numerator = -((u + 64) * (u + 32) * (u - 32));
        denominator = 512;
      end
      default: begin
        numerator = (u + 64) * (u + 32) * u;
        denominator = 1536;
      end
    endcase
    magnitude = numerator < 0 ? -numerator : numerator;
    magnitude = (2 * magnitude + denominator) / (2 * denominator);
    return numerator < 0 ? -magnitude : magnitude;
  endfunction

  // Weight table
  // The outer weights c0 and c3 lie in -8 to 0 and the inner ones in 0 to 128,
  // so the table holds magnitudes at those widths and the tap sum subtracts the
  // outer products.
  logic [31:0][3:0] outer_0_table;
  logic [31:0][6:0] inner_1_table;
  logic [31:0][7:0] inner_2_table;
  logic [31:0][3:0] outer_3_table;

  for (genvar row = 0; row < 32; row++) begin : g_weight
    assign outer_0_table[row] = 4'(-lagrange_weight(0, row));
    assign inner_1_table[row] = 7'(lagrange_weight(1, row));
    assign inner_2_table[row] = 8'(lagrange_weight(2, row));
    assign outer_3_table[row] = 4'(-lagrange_weight(3, row));
  end

  // Phase register
  logic [PHASE_W-1:0] phase;
  logic [1:0]         delay_beats;
  logic               delay_odd;
  logic [4:0]         fraction;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= PHASE_RESET;
    else if (ph_load)
      phase <= ph_word;
  end

  assign delay_beats = phase[7:6];
  assign delay_odd = phase[5];
  assign fraction = phase[4:0];

  // Sample history, newest first
  logic [15:0] history [HISTORY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < HISTORY; index++)
        history[index] <= '0;
    end
    else if (sample_valid) begin
      history[0] <= sample_1;
      history[1] <= sample_0;
      for (int index = 2; index < HISTORY; index++)
        history[index] <= history[index - 2];
    end
  end

  // Window of the current beat, newest first
  logic [15:0] window [WINDOW_SAMPLES];

  always_comb begin
    window[0] = sample_1;
    window[1] = sample_0;
    for (int index = 0; index < HISTORY; index++)
      window[index + 2] = history[index];
  end

  // Select five samples by whole beats of delay, then four by the odd sample
  logic [15:0] coarse [5];

  always_comb begin
    for (int index = 0; index < 5; index++)
      coarse[index] = window[{delay_beats, 1'b0} + 4'(index)];
  end

  // Register the taps and look up the weights
  logic [15:0] tap [4];
  logic [3:0]  weight_0;
  logic [6:0]  weight_1;
  logic [7:0]  weight_2;
  logic [3:0]  weight_3;
  logic        tap_valid;

  always_ff @(posedge clk) begin
    tap[0] <= coarse[{2'b0, delay_odd} + 3'd3];
    tap[1] <= coarse[{2'b0, delay_odd} + 3'd2];
    tap[2] <= coarse[{2'b0, delay_odd} + 3'd1];
    tap[3] <= coarse[{2'b0, delay_odd}];
    weight_0 <= outer_0_table[fraction];
    weight_1 <= inner_1_table[fraction];
    weight_2 <= inner_2_table[fraction];
    weight_3 <= outer_3_table[fraction];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_valid <= 1'b0;
    else
      tap_valid <= sample_valid;
  end

  // Stages 2 to 4 for I (bits 7:0) and Q (bits 15:8)
  logic [7:0] saturated [2];

  for (genvar component = 0; component < 2; component++) begin : g_component
    logic signed [7:0]  sample [4];
    logic signed [11:0] product_0;
    logic signed [14:0] product_1;
    logic signed [14:0] product_2;
    logic signed [11:0] product_3;
    logic signed [8:0]  rounded;

    for (genvar index = 0; index < 4; index++) begin : g_sample
      assign sample[index] = tap[index][8 * component +: 8];
    end

    // Multiply
    always_ff @(posedge clk) begin
      product_0 <= signed'({1'b0, weight_0}) * sample[0];
      product_1 <= signed'({1'b0, weight_1}) * sample[1];
      product_2 <= signed'({1'b0, weight_2}) * sample[2];
      product_3 <= signed'({1'b0, weight_3}) * sample[3];
    end

    // Add the taps and round
    always_ff @(posedge clk)
      rounded <= 9'((product_1 + product_2 - 16'(product_0) - 16'(product_3) + 16'sd64) >>> 7);

    // Saturate
    assign saturated[component] = rounded > 9'sd127 ? 8'h7f : rounded < -9'sd128 ? 8'h80 : rounded[7:0];
  end

  always_ff @(posedge clk)
    symbol <= {saturated[1], saturated[0]};

  // Valid flags
  logic product_valid;
  logic rounded_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      rounded_valid <= 1'b0;
      symbol_valid <= 1'b0;
    end
    else begin
      product_valid <= tap_valid;
      rounded_valid <= product_valid;
      symbol_valid <= rounded_valid;
    end
  end

endmodule
