// Output stage

module trb_output_stage
  import trb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sample_valid,
  input  logic [3:0][63:0]        part_tdata,
  input  logic [3:0]              part_tvalid,
  input  logic [7:0][1:0]         state,
  input  logic [7:0][INDEX_W-1:0] offset,
  output logic [7:0]              write_valid,
  output logic [7:0][45:0]        write_word,
  input  logic [7:0][45:0]        read_word,
  input  logic [7:0]              read_zero,
  output logic                    symbol_valid,
  output logic [7:0]              read_locked,
  output logic [7:0]              read_marker,
  output logic [7:0][INDEX_W-1:0] read_index,
  input  logic                    packet_send,
  input  logic [255:0]            packet,
  output logic [255:0]            m_axis_tdata,
  output logic                    m_axis_tvalid,
  output logic                    m_axis_tuser
);

  localparam int QUARTER_LAGS = LAGS / 4;

  // Expect a symbol for every beat taken since reset
  // Symbols of beats from before a short reset can still leave a partition,
  // whose reset lags the top's by two cycles, so the top's own valid gates them.
  logic [5:0] expected_delay;
  logic       expected;
  logic [3:0] arrival_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      expected_delay <= '0;
    else
      expected_delay <= {expected_delay[4:0], sample_valid};
  end

  assign expected = expected_delay[5];
  assign arrival_valid = part_tvalid & {4{expected}};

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

  // Check that every partition returns each expected symbol
  always @(posedge clk)
    if (rst_n && reset_seen && expected)
      assert (&part_tvalid);
`endif

  // Flag the arriving symbols
  // Counting the arriving symbols gives the frame index of their beats,
  // because both counts start at the first sample beat after reset.
  logic [INDEX_W-1:0] arrival_index;
  logic [INDEX_W-1:0] pilot_index;
  logic [7:0]         arrival_locked;
  logic [7:0]         arrival_marker;

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrival_index <= '0;
    else if (arrival_valid[0])
      arrival_index <= arrival_index + 1'b1;
  end

  assign pilot_index = arrival_index - INDEX_W'(QUARTER_LAGS);

  for (genvar lane = 0; lane < 8; lane++) begin : g_flag
    assign arrival_locked[lane] = state[lane] == ST_TRACK;
    assign arrival_marker[lane] = arrival_locked[lane] && pilot_index == offset[lane];
  end

  // Register the deskew writes
  logic [3:0][63:0]   symbol_pair;
  logic [3:0]         pair_valid;
  logic [INDEX_W-1:0] write_index;
  logic [7:0]         write_locked;
  logic [7:0]         write_marker;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= '0;
    else
      pair_valid <= arrival_valid;
  end

  always_ff @(posedge clk) begin
    symbol_pair <= part_tdata;
    write_index <= arrival_index;
    write_locked <= arrival_locked;
    write_marker <= arrival_marker;
  end

  // Pack the words, {frame index[45:34], marker[33], locked[32], symbol[31:0]}
  for (genvar lane = 0; lane < 8; lane++) begin : g_write
    assign write_valid[lane] = pair_valid[lane / 2];
    assign write_word[lane] = {write_index, write_marker[lane], write_locked[lane], symbol_pair[lane / 2][32 * (lane % 2) +: 32]};
  end

  // Delay the slot valid to the read
  logic read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      symbol_valid <= 1'b0;
    end
    else begin
      read_valid <= pair_valid[0];
      symbol_valid <= read_valid;
    end
  end

  // Decode the read words
  logic [255:0] symbols;

  for (genvar lane = 0; lane < 8; lane++) begin : g_read
    assign symbols[32 * lane +: 32] = read_zero[lane] ? 32'd0 : read_word[lane][31:0];
    assign read_locked[lane] = ~read_zero[lane] & read_word[lane][32];
    assign read_marker[lane] = ~read_zero[lane] & read_word[lane][33];
    assign read_index[lane] = read_word[lane][45:34];
  end

  // Register the output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
    end
    else if (symbol_valid) begin
      m_axis_tdata <= symbols;
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= 1'b0;
    end
    else if (packet_send) begin
      m_axis_tdata <= packet;
      m_axis_tvalid <= 1'b1;
      m_axis_tuser <= 1'b1;
    end
    else begin
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
    end
  end

endmodule
