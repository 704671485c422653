// Pass sequencer and pilot symbols

module trb_pilot_gen
  import trb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pass_start,
  input  logic [LAG_W-1:0]         pass_lag_base,
  input  logic [LENGTH_W-1:0]      pass_length,
  input  logic                     pass_last,
  input  logic [SEED_W-1:0]        seed_x,
  input  logic [SEED_W-1:0]        seed_y,
  output logic                     read_enable,
  output logic [7:0]               read_address,
  output logic [LAG_W-1:0]         lag_base,
  output logic [LAGS/2-1:0]        pilot_valid,
  output logic [LAGS/2-1:0]        pilot_first,
  output logic [LAGS/2-1:0]        pair_done,
  output logic [LAGS/2-1:0][3:0]   pilot_symbol,
  output logic                     window_end
);

  localparam int PAIRS = LAGS / 2;

  logic [7:0]        symbol_start;
  logic [8:0]        symbol_end;
  logic              last_pass;
  logic              in_range;
  logic              seed_load;
  logic              emit;
  logic              emit_first;
  logic              emit_last;
  logic [SEED_W-1:0] lfsr_x;
  logic [SEED_W-1:0] lfsr_y;
  logic [PAIRS:0]    pilot_last;

  // Read the window once per pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else if (pass_start) begin
      read_enable <= 1'b1;
      read_address <= '0;
    end else if (read_enable) begin
      read_enable <= read_address != 8'(WINDOW - 1);
      read_address <= read_address + 8'd1;
    end
  end

  // Latch the lags and length of the pass
  always_ff @(posedge clk) begin
    if (pass_start) begin
      lag_base <= pass_lag_base;
      symbol_start <= pass_lag_base[LAG_W-1:1];
      symbol_end <= {1'b0, pass_lag_base[LAG_W-1:1]} + {1'b0, pass_length};
      last_pass <= pass_last;
    end
  end

  // Mark the words that lag pair 0 multiplies by p[0] to p[N-1]
  assign in_range = read_enable & (read_address >= symbol_start) & ({1'b0, read_address} < symbol_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_load <= 1'b0;
      emit <= 1'b0;
      emit_last <= 1'b0;
    end else begin
      seed_load <= pass_start;
      emit <= in_range;
      emit_last <= in_range & ({1'b0, read_address} + 9'd1 == symbol_end);
    end
    emit_first <= read_address == symbol_start;
  end

  // Load the seeds held in the first read cycle, then step two bits per symbol
  always_ff @(posedge clk) begin
    if (seed_load) begin
      lfsr_x <= seed_x;
      lfsr_y <= seed_y;
    end else if (emit) begin
      lfsr_x <= {lfsr_x[1] ^ lfsr_x[4], lfsr_x[0] ^ lfsr_x[3], lfsr_x[9:2]};
      lfsr_y <= {lfsr_y[1] ^ lfsr_y[4], lfsr_y[0] ^ lfsr_y[3], lfsr_y[9:2]};
    end
  end

  // Delay the symbols by one word for each lag pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_valid <= '0;
      pilot_last <= '0;
    end else begin
      pilot_valid <= {pilot_valid[PAIRS-2:0], emit};
      pilot_last <= {pilot_last[PAIRS-1:0], emit_last};
    end
    pilot_first <= {pilot_first[PAIRS-2:0], emit_first};
    pilot_symbol <= {pilot_symbol[PAIRS-2:0], lfsr_y[1], lfsr_y[0], lfsr_x[1], lfsr_x[0]};
  end

  // Mark each pair in the cycle after its last term
  assign pair_done = pilot_last[PAIRS:1];

  // Flag the last read of the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= 1'b0;
    end else begin
      window_end <= read_enable & last_pass & (read_address == 8'(WINDOW - 1));
    end
  end

`ifndef SYNTHESIS
  // Check only after the first reset of at least four cycles, as the state
  // before it is arbitrary. From a random start, the level above's reset
  // synchronizer gives out random levels for its first cycles, and a short
  // low among them does not reset this unit.
  logic [2:0] reset_run = 3'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;

  always_ff @(posedge clk)
    if (!rst_n && reset_run >= 3'd3)
      reset_seen <= 1'b1;

  // Finish every lag pair by word 254, so the fit starts on time
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pass_start || ({2'b0, pass_lag_base[LAG_W-1:1]} + {2'b0, pass_length} + 10'(PAIRS) <= 10'(WINDOW)));
`endif

endmodule
