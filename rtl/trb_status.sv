// Status packets

module trb_status
  import trb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [7:0][1:0]         state,
  input  logic [7:0]              slip,
  input  logic [7:0]              estimate_taken,
  input  logic [7:0][PEAK_W-1:0]  estimate_peak,
  input  logic                    status_request,
  input  logic                    symbol_valid,
  input  logic [7:0]              read_locked,
  input  logic [7:0]              read_marker,
  input  logic [7:0][INDEX_W-1:0] read_index,
  output logic                    packet_send,
  output logic [255:0]            packet
);

  // Delay the status request to its reply slot
  logic [8:0] request_delay;
  logic       reply;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_delay <= '0;
    else
      request_delay <= {request_delay[7:0], status_request};
  end

  assign reply = request_delay[8];

  // Detect the status events
  logic [7:0][1:0] state_previous;
  logic [7:0]      slip_held;
  logic            state_change;
  logic            status_event;
  logic            pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_previous <= {8{ST_IDLE}};
      slip_held <= '0;
    end
    else begin
      state_previous <= state;
      slip_held <= slip;
    end
  end

  assign state_change = state_previous != state;
  assign status_event = state_change | (|slip_held);

  // Open the slots of beats taken since reset
  // A slot whose beat arrived during a reset stays low, so a waiting packet
  // goes out in the first slot of a beat taken after it.
  logic [9:0] slot_open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_open <= '0;
    else
      slot_open <= {slot_open[8:0], 1'b1};
  end

  // Send in a free slot
  assign packet_send = slot_open[9] & ~symbol_valid & (reply | pending);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= (pending & ~packet_send) | status_event;
  end

  // Count the slips
  logic            slip_clock;
  logic [7:0][3:0] slip_count;

  trb_clock_gate u_gate_slip (
    .clk       (clk),
    .enable    ((|slip) | packet_send | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (slip_clock)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_slip
    logic [3:0] count_base;

    assign count_base = packet_send ? 4'd0 : slip_count[lane];

    always_ff @(posedge slip_clock) begin
      if (!rst_n)
        slip_count[lane] <= '0;
      else if (count_base != 4'hf)
        slip_count[lane] <= count_base + 4'(slip[lane]);
      else
        slip_count[lane] <= count_base;
    end
  end

  // Hold the lane status
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic               marker_seen;
    logic               peak_clock;
    logic               marker_clock;
    logic [12:0]        peak_bits;
    logic [INDEX_W-1:0] marker_index;
    logic               locked;

    // Keep the peak of the last estimate
    trb_clock_gate u_gate_peak (
      .clk       (clk),
      .enable    (estimate_taken[lane] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (peak_clock)
    );

    always_ff @(posedge peak_clock) begin
      if (!rst_n)
        peak_bits <= '0;
      else
        peak_bits <= estimate_peak[lane][15:3];
    end

    // Keep the index of the last marker
    assign marker_seen = symbol_valid & read_marker[lane];

    trb_clock_gate u_gate_marker (
      .clk       (clk),
      .enable    (marker_seen | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (marker_clock)
    );

    always_ff @(posedge marker_clock) begin
      if (!rst_n)
        marker_index <= '0;
      else
        marker_index <= read_index[lane];
    end

    // Keep the locked flag
    always_ff @(posedge clk) begin
      if (!rst_n)
        locked <= 1'b0;
      else if (symbol_valid)
        locked <= read_locked[lane];
    end

    assign packet[32 * lane +: 32] = {peak_bits, marker_index, locked, slip_count[lane], state[lane]};
  end

endmodule
