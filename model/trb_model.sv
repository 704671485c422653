// Timing recovery bank reference model

module trb_model
  import trb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         refclk,
  input  logic         ref_rst_n,
  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tuser,
  output logic [23:0]  tune_word,
  output logic         tune_req,
  input  logic         tune_ack,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // sizes and latencies
  localparam int SUBCARRIERS = 8;
  localparam int MAX_LAGS = ACQ_PASSES * LAGS;
  localparam int OUTPUT_LATENCY = 11;
  localparam int ESTIMATE_LATENCY = 16;
  localparam int PASS_CYCLES = WINDOW;
  localparam int HISTORY = 64;

  // Take the locked flag and marker of a deskew word from the state and offset
  // held in port cycle t + 7, when the symbol reaches the deskew write register.
  // This is one reading of "when the symbol was written".
  localparam int FLAG_LATENCY = 7;

  // slot kinds
  localparam logic [1:0] SLOT_LOW = 2'd0;
  localparam logic [1:0] SLOT_FREE = 2'd1;
  localparam logic [1:0] SLOT_REPLY = 2'd2;
  localparam logic [1:0] SLOT_SYMBOL = 2'd3;

  // window stages
  localparam int STAGE_NONE = 0;
  localparam int STAGE_CAPTURE = 1;
  localparam int STAGE_READ = 2;
  localparam int STAGE_ESTIMATE = 3;

  // report kinds
  localparam int REPORT_NONE = 0;
  localparam int REPORT_MISS = 1;
  localparam int REPORT_HIT = 2;

  assign scan_out = '0;

  // trace switch
  bit trace;
  initial trace = $test$plusargs("trb_model_trace");

  // cycle count and synchronizers
  logic [63:0] cycle = '0;
  logic [1:0] reset_sync = 2'b00;
  logic [1:0] ref_reset_copy = 2'b00;
  logic [1:0] ack_sync = 2'b00;

  // tuning handshake, clk side
  logic clk_request = 1'b0;
  logic [23:0] word_register = '0;
  logic transfer_due;

  // tuning handshake, refclk side
  logic [1:0] ref_reset_sync = 2'b00;
  logic [1:0] request_sync = 2'b00;
  logic ack_sample = 1'b0;
  logic ref_ack = 1'b0;

  // configuration registers
  logic [11:0] acq_start [SUBCARRIERS];
  logic [4:0] deskew [SUBCARRIERS];
  logic [4:0] deskew_previous [SUBCARRIERS];
  logic [11:0] static_offset [SUBCARRIERS];
  logic [9:0] seed_x [SUBCARRIERS];
  logic [9:0] seed_y [SUBCARRIERS];
  logic [10:0] loop_gain;
  logic [23:0] tune_base;
  logic [15:0] acq_threshold;
  logic [15:0] trk_threshold;
  logic [7:0] sequence_setting;

  // configuration beats in flight
  logic config_valid [4];
  logic [63:0] config_cycle [4];
  logic [511:0] config_data [4];

  // frame counter and beat count
  logic [11:0] frame_index;
  int beat_count;

  // acquisition sequence
  logic [1:0] state [SUBCARRIERS];
  logic [1:0] state_previous [SUBCARRIERS];
  logic [11:0] offset [SUBCARRIERS];
  logic armed [SUBCARRIERS];
  int hits [SUBCARRIERS];
  int misses [SUBCARRIERS];
  int wraps [SUBCARRIERS];  // unbounded, for want of a stated width

  // windows and passes
  int window_stage [SUBCARRIERS];
  logic window_ignored [SUBCARRIERS];
  int window_passes [SUBCARRIERS];
  int window_words [SUBCARRIERS];
  logic [63:0] window_last [SUBCARRIERS];
  logic [63:0] read_start [SUBCARRIERS];
  logic [63:0] decision_cycle [SUBCARRIERS];
  logic [9:0] pass_seed_x [SUBCARRIERS];
  logic [9:0] pass_seed_y [SUBCARRIERS];

  // pilot buffers, one access per cycle
  logic [63:0] pilot_buffer [SUBCARRIERS][WINDOW];
  logic [63:0] read_words [SUBCARRIERS][WINDOW];
  logic write_valid [SUBCARRIERS][4];
  logic [63:0] write_cycle [SUBCARRIERS][4];
  int write_address [SUBCARRIERS][4];
  logic [63:0] write_data [SUBCARRIERS][4];

  // correlation results
  longint lag_power [SUBCARRIERS][MAX_LAGS];
  int estimate_lag [SUBCARRIERS];
  int estimate_frac [SUBCARRIERS];
  int estimate_peak [SUBCARRIERS];
  logic estimate_edge [SUBCARRIERS];

  // reports to the loop
  logic report_valid [SUBCARRIERS];
  logic [63:0] report_cycle [SUBCARRIERS];
  int report_kind [SUBCARRIERS];
  int report_error [SUBCARRIERS];
  logic reported [SUBCARRIERS];
  int error_sum;
  int hit_count;

  // loop state
  int theta;
  int mean_error;
  int integrator;
  int tune_value;

  // phase words in flight
  logic [7:0] phase_word [SUBCARRIERS];
  logic phase_valid [SUBCARRIERS];
  logic [63:0] phase_cycle [SUBCARRIERS];
  logic [7:0] phase_next [SUBCARRIERS];
  int wrap_step [SUBCARRIERS];

  // period updates in flight
  logic update_valid [8];
  logic [63:0] update_cycle [8];
  int update_sum [8];
  int update_count [8];
  logic apply_valid [8];
  logic [63:0] apply_cycle [8];
  int apply_theta [8];
  int apply_mean [8];
  int apply_integrator [8];
  int apply_tune [8];

  // interpolator samples, channels XI, XQ, YI, YQ
  logic [7:0] samples [SUBCARRIERS][4][16];
  int coefficient [32][4];

  // deskew history
  logic [31:0] history_symbol [SUBCARRIERS][HISTORY];
  logic history_locked [SUBCARRIERS][HISTORY];
  logic history_marker [SUBCARRIERS][HISTORY];
  logic [11:0] history_index [SUBCARRIERS][HISTORY];
  logic flag_valid [16];
  logic [63:0] flag_cycle [16];
  int flag_beat [16];
  logic [11:0] flag_index [16];

  // output slots
  logic [1:0] slot_kind [16];
  int slot_beat [16];

  // status
  logic status_pending;
  logic status_sent;
  logic slip_event;
  int slips [SUBCARRIERS];
  logic last_locked [SUBCARRIERS];
  logic [11:0] last_marker [SUBCARRIERS];
  logic [15:0] last_peak [SUBCARRIERS];

  // Round half away from zero
  function automatic int round_divide(int numerator, int denominator);
    int magnitude;
    int numerator_abs;
    int denominator_abs;
    numerator_abs = numerator < 0 ? -numerator : numerator;
    denominator_abs = denominator < 0 ? -denominator : denominator;
    magnitude = (2 * numerator_abs + denominator_abs) / (2 * denominator_abs);
    return ((numerator < 0) != (denominator < 0)) ? -magnitude : magnitude;
  endfunction

  // Build the cubic Lagrange coefficients
  initial begin
    for (int f = 0; f < 32; f++) begin
      int u;
      u = -f;
      coefficient[f][0] = round_divide((u + 32) * u * (u - 32), -1536);
      coefficient[f][1] = round_divide((u + 64) * u * (u - 32), 512);
      coefficient[f][2] = round_divide(-(u + 64) * (u + 32) * (u - 32), 512);
      coefficient[f][3] = round_divide((u + 64) * (u + 32) * u, 1536);
    end
  end

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int sign_extend_12(int value);
    return int'($signed(12'(value)));
  endfunction

  function automatic logic [31:0] status_lane(int subcarrier);
    return {last_peak[subcarrier][15:3], last_marker[subcarrier], last_locked[subcarrier],
            4'(slips[subcarrier]), state[subcarrier]};
  endfunction

  // Reset every clk-domain register
  task automatic reset_clock_domain();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      acq_start[k] = '0;
      deskew[k] = '0;
      deskew_previous[k] = '0;
      static_offset[k] = '0;
      seed_x[k] = SEED_X_RESET;
      seed_y[k] = SEED_Y_RESET;
      state[k] = ST_IDLE;
      state_previous[k] = ST_IDLE;
      offset[k] = '0;
      armed[k] = 1'b0;
      hits[k] = 0;
      misses[k] = 0;
      wraps[k] = 0;
      window_stage[k] = STAGE_NONE;
      window_ignored[k] = 1'b0;
      window_words[k] = 0;
      report_valid[k] = 1'b0;
      reported[k] = 1'b0;
      phase_word[k] = PHASE_RESET;
      phase_valid[k] = 1'b0;
      slips[k] = 0;
      last_locked[k] = 1'b0;
      last_marker[k] = '0;
      last_peak[k] = '0;
      for (int slot = 0; slot < 4; slot++) write_valid[k][slot] = 1'b0;
      for (int channel = 0; channel < 4; channel++)
        for (int j = 0; j < 16; j++) samples[k][channel][j] = '0;
      for (int j = 0; j < HISTORY; j++) begin
        history_symbol[k][j] = '0;
        history_locked[k][j] = 1'b0;
        history_marker[k][j] = 1'b0;
        history_index[k][j] = '0;
      end
    end
    loop_gain = LOOP_GAIN_RESET;
    tune_base = TUNE_BASE_RESET;
    acq_threshold = ACQ_THRESHOLD_RESET;
    trk_threshold = TRK_THRESHOLD_RESET;
    sequence_setting = SEQUENCE_RESET;
    for (int slot = 0; slot < 4; slot++) config_valid[slot] = 1'b0;
    for (int slot = 0; slot < 8; slot++) begin
      update_valid[slot] = 1'b0;
      apply_valid[slot] = 1'b0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      flag_valid[slot] = 1'b0;
      slot_kind[slot] = SLOT_LOW;
    end
    frame_index = '0;
    beat_count = 0;
    error_sum = 0;
    hit_count = 0;
    // Start theta and the integrator at zero, for want of stated reset values.
    theta = 0;
    mean_error = 0;
    integrator = 0;
    tune_value = int'(TUNE_BASE_RESET);
    transfer_due = 1'b0;
    status_pending = 1'b0;
    slip_event = 1'b0;
  endtask

  // Generate the pilot bits of one seed
  task automatic pilot_bits(input logic [9:0] seed, input int count, output logic [2 * WINDOW - 1:0] bits);
    logic [9:0] register;
    register = seed;
    bits = '0;
    for (int i = 0; i < count; i++) begin
      bits[i] = register[0];
      register = {register[0] ^ register[3], register[9:1]};
    end
  endtask

  // Correlate one pass from the words it read
  task automatic correlate(input int k, input int pass);
    int length;
    int first_lag;
    int received [4][2 * WINDOW];
    logic [2 * WINDOW - 1:0] bits_x;
    logic [2 * WINDOW - 1:0] bits_y;
    length = WINDOW - window_passes[k] * LAGS / 2;
    first_lag = pass * LAGS;

    // unpack the window
    for (int word = 0; word < WINDOW; word++)
      for (int sample = 0; sample < 2; sample++)
        for (int channel = 0; channel < 4; channel++)
          received[channel][2 * word + sample] =
            int'($signed(read_words[k][word][16 * channel - 8 * channel[0] + 16 * sample +: 8]));

    pilot_bits(pass_seed_x[k], 2 * length, bits_x);
    pilot_bits(pass_seed_y[k], 2 * length, bits_y);

    // sum every lag of the pass
    for (int lag = 0; lag < LAGS; lag++) begin
      int tau;
      int sum_xi, sum_xq, sum_yi, sum_yq;
      int a_xi, a_xq, a_yi, a_yq;
      tau = first_lag + lag;
      sum_xi = 0;
      sum_xq = 0;
      sum_yi = 0;
      sum_yq = 0;
      // Add or subtract in place of multiplying by the pilot signs
      for (int i = 0; i < length; i++) begin
        int index;
        int xi, xq, yi, yq;
        index = 2 * i + tau;
        xi = bits_x[2 * i] ? -received[0][index] : received[0][index];
        xq = bits_x[2 * i] ? -received[1][index] : received[1][index];
        sum_xi += bits_x[2 * i + 1] ? xi - received[1][index] : xi + received[1][index];
        sum_xq += bits_x[2 * i + 1] ? xq + received[0][index] : xq - received[0][index];
        yi = bits_y[2 * i] ? -received[2][index] : received[2][index];
        yq = bits_y[2 * i] ? -received[3][index] : received[3][index];
        sum_yi += bits_y[2 * i + 1] ? yi - received[3][index] : yi + received[3][index];
        sum_yq += bits_y[2 * i + 1] ? yq + received[2][index] : yq - received[2][index];
      end
      a_xi = int'($signed(17'(sum_xi))) >>> 5;
      a_xq = int'($signed(17'(sum_xq))) >>> 5;
      a_yi = int'($signed(17'(sum_yi))) >>> 5;
      a_yq = int'($signed(17'(sum_yq))) >>> 5;
      lag_power[k][tau] = longint'(a_xi * a_xi) + longint'(a_xq * a_xq) +
                          longint'(a_yi * a_yi) + longint'(a_yq * a_yq);
    end
  endtask

  // Find the peak and fit the fraction
  task automatic estimate(input int k);
    int lags;
    int peak_lag;
    longint difference;
    longint divisor;
    longint quotient;
    lags = window_passes[k] * LAGS;
    peak_lag = 0;
    for (int tau = 1; tau < lags; tau++)
      if (lag_power[k][tau] > lag_power[k][peak_lag]) peak_lag = tau;
    estimate_lag[k] = peak_lag;
    estimate_edge[k] = (peak_lag == 0) || (peak_lag == lags - 1);
    estimate_peak[k] = int'(lag_power[k][peak_lag] >> 9);
    estimate_frac[k] = 0;
    if (!estimate_edge[k]) begin
      difference = lag_power[k][peak_lag + 1] - lag_power[k][peak_lag - 1];
      divisor = 2 * (2 * lag_power[k][peak_lag] - lag_power[k][peak_lag - 1] - lag_power[k][peak_lag + 1]);
      if (divisor != 0) begin
        quotient = (64 * (difference < 0 ? -difference : difference)) / divisor;
        if (quotient > 32) quotient = 32;
        estimate_frac[k] = difference < 0 ? -int'(quotient) : int'(quotient);
      end
    end
  endtask

  // Compute the output beat of the next slot
  task automatic emit_output();
    logic [3:0] slot;
    logic [255:0] data;
    logic valid;
    logic user;
    slot = 4'(cycle + 1);
    data = '0;
    valid = 1'b0;
    user = 1'b0;
    status_sent = 1'b0;
    case (slot_kind[slot])
      SLOT_SYMBOL: begin
        valid = 1'b1;
        for (int k = 0; k < SUBCARRIERS; k++) begin
          int delay;
          int entry;
          delay = deskew_previous[k] == 5'd31 ? 30 : int'(deskew_previous[k]);
          if (slot_beat[slot] >= delay) begin
            entry = (slot_beat[slot] - delay) & (HISTORY - 1);
            data[32 * k +: 32] = history_symbol[k][entry];
            last_locked[k] = history_locked[k][entry];
            if (history_marker[k][entry]) last_marker[k] = history_index[k][entry];
          end else begin
            last_locked[k] = 1'b0;
          end
        end
      end
      SLOT_REPLY, SLOT_FREE: begin
        if (slot_kind[slot] == SLOT_REPLY || status_pending) begin
          valid = 1'b1;
          user = 1'b1;
          status_sent = 1'b1;
          for (int k = 0; k < SUBCARRIERS; k++) data[32 * k +: 32] = status_lane(k);
          if (trace) $display("model %0d: status packet %h", cycle + 1, data);
        end
      end
      default: ;
    endcase
    m_axis_tdata <= data;
    m_axis_tvalid <= valid;
    m_axis_tuser <= user;
    for (int k = 0; k < SUBCARRIERS; k++) deskew_previous[k] = deskew[k];
  endtask

  // Mark the deskew words that reach the write register
  task automatic mark_flags();
    logic [3:0] slot;
    slot = 4'(cycle);
    if (flag_valid[slot] && flag_cycle[slot] == cycle) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        int entry;
        entry = flag_beat[slot] & (HISTORY - 1);
        history_locked[k][entry] = state[k] == ST_TRACK;
        history_marker[k][entry] = state[k] == ST_TRACK && flag_index[slot] == 12'(offset[k] + 12'(LAGS / 4));
        history_index[k][entry] = flag_index[slot];
      end
      flag_valid[slot] = 1'b0;
    end
  endtask

  // Capture one beat into a window
  task automatic capture(input int k, input logic [63:0] lane);
    logic [1:0] slot;
    if (window_stage[k] == STAGE_NONE && armed[k] && frame_index == offset[k]) begin
      window_stage[k] = STAGE_CAPTURE;
      window_words[k] = 0;
      window_ignored[k] = 1'b0;
      window_passes[k] = state[k] == ST_ACQUIRE ? ACQ_PASSES : 1;
      armed[k] = 1'b0;
    end
    if (window_stage[k] == STAGE_CAPTURE) begin
      slot = 2'(cycle + 2);
      write_valid[k][slot] = 1'b1;
      write_cycle[k][slot] = cycle + 2;
      write_address[k][slot] = window_words[k];
      write_data[k][slot] = lane;
      window_words[k]++;
      if (window_words[k] == WINDOW) begin
        window_stage[k] = STAGE_READ;
        window_last[k] = cycle;
        read_start[k] = cycle + 3;
      end
    end
  endtask

  // Interpolate one sample beat of a subcarrier
  task automatic interpolate(input int k, input logic [63:0] lane, output logic [31:0] symbol);
    int delay;
    int fraction;
    int newest;
    newest = 2 * beat_count;
    for (int channel = 0; channel < 4; channel++) begin
      samples[k][channel][4'(newest)] = lane[16 * channel - 8 * channel[0] +: 8];
      samples[k][channel][4'(newest + 1)] = lane[16 * channel - 8 * channel[0] + 16 +: 8];
    end
    delay = int'(phase_word[k][7:5]);
    fraction = int'(phase_word[k][4:0]);
    for (int channel = 0; channel < 4; channel++) begin
      int sum;
      sum = 64;
      for (int tap = 0; tap < 4; tap++) begin
        int index;
        index = newest - delay - 2 + tap;
        if (index >= 0) sum += coefficient[fraction][tap] * int'($signed(samples[k][channel][4'(index)]));
      end
      symbol[8 * channel +: 8] = 8'(saturate(sum >>> 7, -128, 127));
    end
  endtask

  // Take the beat at the input port
  task automatic take_beat();
    logic [3:0] slot;
    logic [3:0] flag_slot;
    logic [1:0] config_slot;
    slot = 4'(cycle + OUTPUT_LATENCY);
    if (s_axis_tvalid && !s_axis_tuser) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        logic [31:0] symbol;
        capture(k, s_axis_tdata[64 * k +: 64]);
        interpolate(k, s_axis_tdata[64 * k +: 64], symbol);
        history_symbol[k][beat_count & (HISTORY - 1)] = symbol;
      end
      flag_slot = 4'(cycle + FLAG_LATENCY);
      flag_valid[flag_slot] = 1'b1;
      flag_cycle[flag_slot] = cycle + 64'(FLAG_LATENCY);
      flag_beat[flag_slot] = beat_count;
      flag_index[flag_slot] = frame_index;
      slot_kind[slot] = SLOT_SYMBOL;
      slot_beat[slot] = beat_count;
      beat_count++;
      frame_index++;
    end else if (s_axis_tvalid) begin
      config_slot = 2'(cycle);
      config_valid[config_slot] = 1'b1;
      config_cycle[config_slot] = cycle;
      config_data[config_slot] = s_axis_tdata;
      slot_kind[slot] = s_axis_tdata[9] ? SLOT_REPLY : SLOT_FREE;
    end else begin
      slot_kind[slot] = SLOT_FREE;
    end
  endtask

  // Write and read the pilot buffers
  task automatic run_buffers();
    logic [1:0] slot;
    slot = 2'(cycle);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      logic writing;
      logic reading;
      writing = write_valid[k][slot] && write_cycle[k][slot] == cycle;
      reading = window_stage[k] == STAGE_READ && cycle >= read_start[k];
      if (writing && reading)
        $error("trb_model: pilot buffer %0d written in cycle %0d while a pass reads it", k, cycle);
      if (writing) begin
        pilot_buffer[k][write_address[k][slot]] = write_data[k][slot];
        write_valid[k][slot] = 1'b0;
      end
      if (reading) begin
        int position;
        int pass;
        int word;
        position = int'(cycle - read_start[k]);
        pass = position >> 8;
        word = position & (PASS_CYCLES - 1);
        // Load the seeds held in the pass's first read cycle, so a SEED write
        // reaches a pass that starts in t + 3 or later.
        if (word == 0) begin
          pass_seed_x[k] = seed_x[k];
          pass_seed_y[k] = seed_y[k];
        end
        read_words[k][word] = pilot_buffer[k][word];
        if (word == PASS_CYCLES - 1) begin
          correlate(k, pass);
          if (pass == window_passes[k] - 1) begin
            estimate(k);
            window_stage[k] = STAGE_ESTIMATE;
            decision_cycle[k] = window_last[k] + 64'(ESTIMATE_LATENCY) + 64'(PASS_CYCLES * window_passes[k] + 1);
          end
        end
      end
    end
  endtask

  // Compute the phase word of a TRACK hit
  task automatic phase_from_hit(input int k, input int error);
    int phase;
    int step;
    step = 0;
    phase = 256 - theta - (error - mean_error) + sign_extend_12(int'(static_offset[k])) + 128 * wraps[k];
    if (phase >= 512) begin
      phase -= 128;
      step = -1;
    end else if (phase < 0) begin
      phase += 128;
      step = 1;
    end
    phase = saturate(phase, 0, 511);
    phase_valid[k] = 1'b1;
    phase_cycle[k] = cycle + 3;
    phase_next[k] = 8'(phase >> 1);
    wrap_step[k] = step;
    if (trace)
      $display("model %0d: subcarrier %0d error %0d phase %0d word %0d wrap %0d",
               cycle, k, error, phase, phase >> 1, step);
  endtask

  // Count reports, end periods and compute updates
  task automatic run_loop();
    logic check;
    logic [2:0] slot;
    check = 1'b0;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (report_valid[k] && report_cycle[k] == cycle) begin
        check = 1'b1;
        if (report_kind[k] == REPORT_HIT) begin
          phase_from_hit(k, report_error[k]);
          error_sum += report_error[k];
          hit_count++;
        end
        if (report_kind[k] != REPORT_NONE) reported[k] = 1'b1;
        report_valid[k] = 1'b0;
      end
    end

    // end the period
    if (check) begin
      logic complete;
      logic any;
      complete = 1'b1;
      any = 1'b0;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        if (state[k] == ST_TRACK && !reported[k]) complete = 1'b0;
        if (reported[k]) any = 1'b1;
      end
      if (complete && any) begin
        if (hit_count > 0) begin
          slot = 3'(cycle + 1);
          update_valid[slot] = 1'b1;
          update_cycle[slot] = cycle + 1;
          update_sum[slot] = error_sum;
          update_count[slot] = hit_count;
        end
        if (trace) $display("model %0d: period ends, %0d hits, error sum %0d", cycle, hit_count, error_sum);
        for (int k = 0; k < SUBCARRIERS; k++) reported[k] = 1'b0;
        error_sum = 0;
        hit_count = 0;
      end
    end

    // update the loop filter
    slot = 3'(cycle);
    if (update_valid[slot] && update_cycle[slot] == cycle) begin
      int reciprocal;
      int gain_phase, gain_integral, gain_proportional;
      int mean, new_theta, new_integrator, new_tune;
      int count;
      count = update_count[slot];
      // Hold the count at 8, because R has no entry above it and a subcarrier
      // that reports twice in a period can push the count past eight.
      if (count > 8) begin
        $warning("trb_model: %0d hits in one period, R is taken for 8", count);
        count = 8;
      end
      case (count)
        1: reciprocal = 4096;
        2: reciprocal = 2048;
        3: reciprocal = 1365;
        4: reciprocal = 1024;
        5: reciprocal = 819;
        6: reciprocal = 683;
        7: reciprocal = 585;
        default: reciprocal = 512;
      endcase
      gain_phase = int'(loop_gain[2:0]);
      gain_integral = int'(loop_gain[6:4]);
      gain_proportional = int'(loop_gain[10:8]);
      mean = sign_extend_12(int'(longint'(update_sum[slot]) * longint'(reciprocal) >>> 12));
      new_theta = sign_extend_12(theta + ((mean - theta) >>> gain_phase));
      new_integrator = saturate(integrator + (mean <<< gain_integral), -(1 << 23), (1 << 23) - 1);
      // Use the new integrator in T, reading the filter equations in order.
      new_tune = saturate(int'(tune_base) + (mean <<< gain_proportional) + new_integrator, 0, (1 << 24) - 1);
      slot = 3'(cycle + 2);
      apply_valid[slot] = 1'b1;
      apply_cycle[slot] = cycle + 2;
      apply_theta[slot] = new_theta;
      apply_mean[slot] = mean;
      apply_integrator[slot] = new_integrator;
      apply_tune[slot] = new_tune;
      update_valid[3'(cycle)] = 1'b0;
    end
  endtask

  // Raise the status flag and clear slip counts
  // A slip held in the packet's own cycle counts toward the next packet.
  task automatic raise_status();
    logic changed;
    changed = slip_event;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (state[k] != state_previous[k]) changed = 1'b1;
      state_previous[k] = state[k];
      if (status_sent) slips[k] = 0;
    end
    // Let a raise win over the clear of a packet. A change held in the cycle
    // before a packet is in that packet, and the next free slot repeats it.
    status_pending = (status_pending && !status_sent) || changed;
    slip_event = 1'b0;
  endtask

  // Apply phase words and updates of the next cycle
  task automatic apply_loop();
    logic [2:0] slot;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (phase_valid[k] && phase_cycle[k] == cycle) begin
        phase_word[k] = phase_next[k];
        wraps[k] += wrap_step[k];
        if (wrap_step[k] != 0) begin
          slip_event = 1'b1;
          if (slips[k] < 15) slips[k]++;
        end
        phase_valid[k] = 1'b0;
      end
    end
    slot = 3'(cycle);
    if (apply_valid[slot] && apply_cycle[slot] == cycle) begin
      theta = apply_theta[slot];
      mean_error = apply_mean[slot];
      integrator = apply_integrator[slot];
      tune_value = apply_tune[slot];
      transfer_due = 1'b1;
      apply_valid[slot] = 1'b0;
      if (trace)
        $display("model %0d: update theta %0d mean %0d integrator %0d tune %h",
                 cycle + 1, theta, mean_error, integrator, tune_value);
    end
  endtask

  // Decide on the estimates of this cycle
  task automatic decide();
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (window_stage[k] == STAGE_ESTIMATE && decision_cycle[k] == cycle) begin
        logic hit;
        logic [1:0] old_state;
        old_state = state[k];
        window_stage[k] = STAGE_NONE;
        report_valid[k] = 1'b1;
        report_cycle[k] = cycle + 1;
        report_kind[k] = REPORT_NONE;
        // Count an ignored estimate for the period check but not for the peak
        // of the status, and arm the first window of a new ACQUIRE after it.
        if (window_ignored[k] || state[k] == ST_IDLE) begin
          if (state[k] != ST_IDLE) armed[k] = 1'b1;
        end else begin
          hit = 16'(estimate_peak[k]) >= trk_threshold && !estimate_edge[k];
          last_peak[k] = 16'(estimate_peak[k]);
          armed[k] = 1'b1;
          case (state[k])
            ST_ACQUIRE: begin
              if (16'(estimate_peak[k]) >= acq_threshold) begin
                state[k] = ST_CONFIRM;
                hits[k] = 0;
                offset[k] = 12'(int'(offset[k]) + (estimate_lag[k] >> 1) - (LAGS >> 2));
              end else begin
                offset[k] = 12'(int'(offset[k]) + ACQ_STEP);
              end
            end
            ST_CONFIRM: begin
              if (hit) begin
                hits[k]++;
                // Read "reach" as at or above, so a lowered setting still ends CONFIRM.
                if (hits[k] >= (sequence_setting[3:0] == 0 ? 1 : int'(sequence_setting[3:0]))) begin
                  state[k] = ST_TRACK;
                  misses[k] = 0;
                  wraps[k] = 0;
                end
              end else begin
                state[k] = ST_ACQUIRE;
              end
            end
            ST_TRACK: begin
              report_kind[k] = hit ? REPORT_HIT : REPORT_MISS;
              report_error[k] = sign_extend_12(((estimate_lag[k] - LAGS / 2) <<< 6) + estimate_frac[k]);
              if (hit) begin
                misses[k] = 0;
              end else begin
                misses[k]++;
                if (misses[k] >= (sequence_setting[7:4] == 0 ? 1 : int'(sequence_setting[7:4])))
                  state[k] = ST_ACQUIRE;
                if (estimate_edge[k])
                  offset[k] = 12'(int'(offset[k]) + ((estimate_lag[k] - LAGS / 2) >>> 1));
              end
            end
            default: ;
          endcase
        end
        if (trace)
          $display("model %0d: subcarrier %0d estimate lag %0d frac %0d peak %0d edge %0d ignored %0d, state %0d -> %0d, offset %0d",
                   cycle - 1, k, estimate_lag[k], estimate_frac[k], estimate_peak[k], estimate_edge[k],
                   window_ignored[k], old_state, state[k], offset[k]);
      end
    end
  endtask

  // Apply configuration writes
  task automatic apply_configuration();
    logic [1:0] slot;

    // write the top's registers from t + 2
    slot = 2'(cycle - 1);
    if (config_valid[slot] && config_cycle[slot] == cycle - 1) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        logic [63:0] lane;
        lane = config_data[slot][64 * k +: 64];
        if (lane[8]) begin
          case (lane[7:0])
            REG_ENABLE: begin
              // Drop a window that is armed but not started, and let a started
              // one run to its estimate, which is then ignored.
              if (!lane[32]) begin
                state[k] = ST_IDLE;
                armed[k] = 1'b0;
                if (window_stage[k] != STAGE_NONE) window_ignored[k] = 1'b1;
              end else if (state[k] == ST_IDLE) begin
                state[k] = ST_ACQUIRE;
                offset[k] = acq_start[k];
                if (window_stage[k] == STAGE_NONE) armed[k] = 1'b1;
              end
            end
            REG_ACQ_START: acq_start[k] = lane[43:32];
            REG_DESKEW: deskew[k] = lane[36:32];
            REG_STATIC_OFFSET: static_offset[k] = lane[43:32];
            default: ;
          endcase
          if (k == 0) begin
            case (lane[7:0])
              REG_LOOP_GAIN: loop_gain = lane[42:32] & 11'h777;
              REG_TUNE_BASE: tune_base = lane[55:32];
              REG_ACQ_THRESHOLD: acq_threshold = lane[47:32];
              REG_TRK_THRESHOLD: trk_threshold = lane[47:32];
              REG_SEQUENCE: sequence_setting = lane[39:32];
              default: ;
            endcase
          end
        end
      end
    end

    // write the partition's seeds from t + 3
    slot = 2'(cycle - 2);
    if (config_valid[slot] && config_cycle[slot] == cycle - 2) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        logic [63:0] lane;
        lane = config_data[slot][64 * k +: 64];
        if (lane[8] && lane[7:0] == REG_SEED) begin
          seed_x[k] = lane[41:32];
          seed_y[k] = lane[57:48];
        end
      end
      config_valid[slot] = 1'b0;
    end
  endtask

  // clk domain
  always @(posedge clk) begin : clock_domain
    logic in_reset;
    logic ref_in_reset;
    logic ack_seen;

    // synchronize the resets and the acknowledge
    in_reset = !reset_sync[1];
    reset_sync = {reset_sync[0], rst_n};
    ref_in_reset = !ref_reset_copy[1];
    ref_reset_copy = {ref_reset_copy[0], ref_reset_sync[1]};
    ack_seen = ack_sync[1];
    ack_sync = {ack_sync[0], ref_ack};

    // Keep an outstanding request through a clk reset until its acknowledge
    // returns, so the refclk side never samples a changing word.
    if (in_reset) begin
      if (ref_in_reset) begin
        clk_request <= 1'b0;
        word_register <= '0;
      end else if (clk_request && ack_seen) begin
        clk_request <= 1'b0;
      end
    end else if (!clk_request && !ack_seen && transfer_due) begin
      word_register <= 24'(tune_value);
      clk_request <= 1'b1;
      transfer_due = 1'b0;
    end else if (clk_request && ack_seen) begin
      clk_request <= 1'b0;
    end

    // Clear the partition's state with the top's. Its reset follows by two
    // cycles, but every beat and estimate in flight is dropped at the top and
    // the first accepted beat reaches it after its reset, so no port shows the lag.
    // The output register is reset by the synchronized reset, so the output is
    // low from the cycle after the first reset cycle.
    if (in_reset) begin
      reset_clock_domain();
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      emit_output();
      mark_flags();
      take_beat();
      run_buffers();
      run_loop();
      raise_status();
      apply_loop();
      decide();
      apply_configuration();
    end
    cycle <= cycle + 1;
  end

  // refclk domain
  always @(posedge refclk) begin : refclk_domain
    ref_reset_sync <= {ref_reset_sync[0], ref_rst_n};
    request_sync <= {request_sync[0], clk_request};
    ack_sample <= tune_ack;
    if (!ref_reset_sync[1]) begin
      // Clear tune_word as well, for want of a stated reset value. The
      // synchronizers carry no reset.
      tune_req <= 1'b0;
      tune_word <= '0;
      ref_ack <= 1'b0;
    end else if (!tune_req && !ref_ack && request_sync[1]) begin
      tune_word <= word_register;
      tune_req <= 1'b1;
      if (trace) $display("model: tune_req rises with word %h at %0t", word_register, $time);
    end else if (tune_req && ack_sample) begin
      tune_req <= 1'b0;
      ref_ack <= 1'b1;
    end else if (ref_ack && !request_sync[1] && !ack_sample) begin
      ref_ack <= 1'b0;
    end
  end

endmodule
