// Configuration registers

module trb_config
  import trb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [511:0]            beat_data,
  input  logic                    beat_valid,
  input  logic                    beat_user,
  input  logic [511:0]            port_data,
  input  logic                    port_valid,
  input  logic                    port_user,
  output logic [7:0]              enable_next,
  output logic [7:0][INDEX_W-1:0] acq_start,
  output logic [7:0][4:0]         deskew,
  output logic [7:0][11:0]        static_offset,
  output logic [2:0]              gain_phase,
  output logic [2:0]              gain_int,
  output logic [2:0]              gain_prop,
  output logic [23:0]             tune_base,
  output logic [15:0]             acq_threshold_next,
  output logic [15:0]             trk_threshold_next,
  output logic [3:0]              confirm_hits,
  output logic [3:0]              track_misses,
  output logic                    status_request
);

  logic       config_beat;
  logic [7:0] enable;

  assign config_beat = beat_valid & beat_user;
  assign status_request = config_beat & beat_data[9];

  // Write the per-subcarrier registers
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]  address;
    logic        write;
    logic [11:0] data;

    assign address = beat_data[64 * lane +: 8];
    assign write = config_beat & beat_data[64 * lane + 8];
    assign data = beat_data[64 * lane + 32 +: 12];

    // Take ENABLE writes from the port, since the sequence reads the next
    // value in the cycle that the write is held by the input register
    logic enable_write;
    logic enable_data;

    always_ff @(posedge clk) begin
      enable_write <= port_valid & port_user & rst_n & port_data[64 * lane + 8] & (port_data[64 * lane +: 8] == REG_ENABLE);
      enable_data <= port_data[64 * lane + 32];
    end

    assign enable_next[lane] = enable_write ? enable_data : enable[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable[lane] <= 1'b0;
        acq_start[lane] <= '0;
        deskew[lane] <= '0;
        static_offset[lane] <= '0;
      end
      else begin
        enable[lane] <= enable_next[lane];
        if (write && address == REG_ACQ_START)
          acq_start[lane] <= data[INDEX_W-1:0];
        if (write && address == REG_DESKEW)
          deskew[lane] <= data[4:0];
        if (write && address == REG_STATIC_OFFSET)
          static_offset[lane] <= data[11:0];
      end
    end
  end

  // Write the shared registers from lane 0
  logic [7:0]  shared_address;
  logic        shared_write;
  logic [23:0] shared_data;

  assign shared_address = beat_data[7:0];
  assign shared_write = config_beat & beat_data[8];
  assign shared_data = beat_data[55:32];

  // Offer the thresholds one cycle ahead
  // The acquisition compares a peak in the cycle before its decision, so it
  // takes the value that each threshold register loads at that edge. A copy
  // of the lane 0 write is taken from the port, because the input register
  // sits at the west edge, far from the central channel.
  logic        port_write;
  logic        acq_threshold_write;
  logic        trk_threshold_write;
  logic [15:0] threshold_data;
  logic [15:0] acq_threshold;
  logic [15:0] trk_threshold;

  assign port_write = port_valid & port_user & rst_n & port_data[8];

  always_ff @(posedge clk) begin
    acq_threshold_write <= port_write && port_data[7:0] == REG_ACQ_THRESHOLD;
    trk_threshold_write <= port_write && port_data[7:0] == REG_TRK_THRESHOLD;
    threshold_data <= port_data[47:32];
  end

  assign acq_threshold_next = acq_threshold_write ? threshold_data : acq_threshold;
  assign trk_threshold_next = trk_threshold_write ? threshold_data : trk_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_phase <= LOOP_GAIN_RESET[2:0];
      gain_int <= LOOP_GAIN_RESET[6:4];
      gain_prop <= LOOP_GAIN_RESET[10:8];
      tune_base <= TUNE_BASE_RESET;
      acq_threshold <= ACQ_THRESHOLD_RESET;
      trk_threshold <= TRK_THRESHOLD_RESET;
      confirm_hits <= SEQUENCE_RESET[3:0];
      track_misses <= SEQUENCE_RESET[7:4];
    end
    else if (shared_write) begin
      case (shared_address)
        REG_LOOP_GAIN: begin
          gain_phase <= shared_data[2:0];
          gain_int <= shared_data[6:4];
          gain_prop <= shared_data[10:8];
        end
        REG_TUNE_BASE:
          tune_base <= shared_data[23:0];
        REG_ACQ_THRESHOLD:
          acq_threshold <= shared_data[15:0];
        REG_TRK_THRESHOLD:
          trk_threshold <= shared_data[15:0];
        REG_SEQUENCE: begin
          confirm_hits <= shared_data[3:0];
          track_misses <= shared_data[7:4];
        end
        default: ;
      endcase
    end
  end

endmodule
