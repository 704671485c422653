// Timing recovery bank testbench

module trb_tb;

  import trb_pkg::*;
  import trb_tb_pkg::*;

  localparam int CYCLES = 1024;
  localparam int BEATS = 128;
  localparam int LATENCY = 11;
  localparam int KIND_IDLE = 0;
  localparam int KIND_SAMPLE = 1;
  localparam int KIND_CONFIG = 2;
  localparam int ESTIMATE_NONE = 0;
  localparam int ESTIMATE_HIT = 1;
  localparam int ESTIMATE_DARK = 2;
  localparam int ESTIMATE_MISS = 3;
  localparam real REF_PERIOD_NS = 6.4;
  // An odd start of refclk makes its edges fall at a different point of the clk period in each transfer.
  localparam real REF_OFFSET_NS = 1.3437;

  // run options
  string test_name = "workload";
  real period_ns = 0.9412;
  int unsigned stimulus_seed = 1;
  int cycle_limit = 40000;

  // clocks
  logic clk = 1'b0;
  logic refclk = 1'b0;
  int cycle = -1;
  int ref_cycle = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REF_OFFSET_NS);
    forever #(REF_PERIOD_NS / 2.0) refclk = ~refclk;
  end

  always @(posedge clk)
    cycle++;

  always @(posedge refclk)
    ref_cycle++;

  // ports
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic [511:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic tune_ack = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  logic [255:0] dut_tdata;
  logic dut_tvalid;
  logic dut_tuser;
  logic [23:0] dut_tune_word;
  logic dut_tune_req;
  logic [19:0] dut_scan_out;

  logic [255:0] model_tdata;
  logic model_tvalid;
  logic model_tuser;
  logic [23:0] model_tune_word;
  logic model_tune_req;
  logic [19:0] model_scan_out;

  trb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .refclk(refclk),
    .ref_rst_n(ref_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(dut_tdata),
    .m_axis_tvalid(dut_tvalid),
    .m_axis_tuser(dut_tuser),
    .tune_word(dut_tune_word),
    .tune_req(dut_tune_req),
    .tune_ack(tune_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  trb_model model (
    .clk(clk),
    .rst_n(rst_n),
    .refclk(refclk),
    .ref_rst_n(ref_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(model_tdata),
    .m_axis_tvalid(model_tvalid),
    .m_axis_tuser(model_tuser),
    .tune_word(model_tune_word),
    .tune_req(model_tune_req),
    .tune_ack(tune_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(model_scan_out)
  );

  // failure
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("cycle %0d: error: %s", cycle, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  // transmitter
  bit tx_pilot [LANES];
  int tx_phase [LANES];
  int tx_delay [LANES];
  int tx_drift [LANES];
  int tx_gain [LANES];
  int tx_cosine [LANES];
  int tx_sine [LANES];
  bit tx_hold [LANES];
  bit tx_silent [LANES];
  bit pilot_fixed [LANES];
  int tx_seed_switch [LANES];
  logic [9:0] tx_seed_x [LANES];
  logic [9:0] tx_seed_y [LANES];
  logic [9:0] tx_next_seed_x [LANES];
  logic [9:0] tx_next_seed_y [LANES];
  logic [511:0] tx_bits_x [LANES];
  logic [511:0] tx_bits_y [LANES];
  logic [511:0] tx_next_bits_x [LANES];
  logic [511:0] tx_next_bits_y [LANES];
  int steep_first [LANES];
  int steep_last [LANES];
  int tx_noise [LANES];
  int tx_count = 0;

  function automatic void set_tx_seeds(int lane, logic [9:0] seed_x, logic [9:0] seed_y, int from_index);
    tx_next_seed_x[lane] = seed_x;
    tx_next_seed_y[lane] = seed_y;
    tx_next_bits_x[lane] = pilot_bits(seed_x);
    tx_next_bits_y[lane] = pilot_bits(seed_y);
    tx_seed_switch[lane] = from_index;
  endfunction

  function automatic int tx_delay_at(int lane, int index);
    int delay;
    delay = tx_delay[lane] + (tx_drift[lane] * index) / PERIOD;
    if (delay < 0)
      return 0;
    if (delay > 63)
      return 63;
    return delay;
  endfunction

  function automatic bit pilot_uses_next(int lane, int start_index);
    return start_index >= tx_seed_switch[lane];
  endfunction

  // Square edges can hide a step of the phase word by 1/32 sample for their whole length. A ramp of four levels, one
  // symbol apart from part to part, shows any change of the word in its first beat, at every delay of a channel
  // without held pulses or noise.
  bit ramp_edges = 1'b0;

  function automatic logic [31:0] ramp_symbol(int index);
    int level [4] = '{-96, -32, 32, 96};
    logic [31:0] symbol;
    for (int part = 0; part < 4; part++)
      symbol[8 * part +: 8] = 8'(level[(index + part) & 3]);
    return symbol;
  endfunction

  function automatic logic [31:0] tx_symbol(int lane, int index);
    logic [31:0] symbol;
    logic [511:0] bits_x;
    logic [511:0] bits_y;
    int offset;
    int level;
    int in_phase;
    int quadrature;
    int unsigned draw;
    if (tx_silent[lane])
      return '0;
    offset = frame_of(index - tx_phase[lane]);
    if (tx_pilot[lane] && offset < WINDOW) begin
      bits_x = pilot_uses_next(lane, index - offset) ? tx_next_bits_x[lane] : tx_bits_x[lane];
      bits_y = pilot_uses_next(lane, index - offset) ? tx_next_bits_y[lane] : tx_bits_y[lane];
      symbol[7:0] = bits_x[2 * offset] ? 8'(-LEVEL_HIGH) : 8'(LEVEL_HIGH);
      symbol[15:8] = bits_x[2 * offset + 1] ? 8'(-LEVEL_HIGH) : 8'(LEVEL_HIGH);
      symbol[23:16] = bits_y[2 * offset] ? 8'(-LEVEL_HIGH) : 8'(LEVEL_HIGH);
      symbol[31:24] = bits_y[2 * offset + 1] ? 8'(-LEVEL_HIGH) : 8'(LEVEL_HIGH);
    end else if (index >= steep_first[lane] && index <= steep_last[lane]) begin
      if (ramp_edges)
        return ramp_symbol(index);
      for (int part = 0; part < 4; part++) begin
        level = (((index + part) & 2) == 0) ? LEVEL_HIGH : -LEVEL_HIGH;
        symbol[8 * part +: 8] = 8'(level);
      end
      return symbol;
    end else begin
      draw = mix(lane, index, 1, stimulus_seed);
      for (int part = 0; part < 4; part++)
        symbol[8 * part +: 8] = 8'(level_of(draw >> (2 * part)));
    end
    // Rotate each polarization by the carrier phase, in 1/64 of the unit circle radius.
    if (tx_sine[lane] != 0 || tx_cosine[lane] != 64)
      for (int polarization = 0; polarization < 2; polarization++) begin
        in_phase = int'($signed(symbol[16 * polarization +: 8]));
        quadrature = int'($signed(symbol[16 * polarization + 8 +: 8]));
        symbol[16 * polarization +: 8] = 8'(saturate8((in_phase * tx_cosine[lane] - quadrature * tx_sine[lane]) / 64));
        symbol[16 * polarization + 8 +: 8] = 8'(saturate8((in_phase * tx_sine[lane] + quadrature * tx_cosine[lane]) / 64));
      end
    if (tx_gain[lane] != 64)
      for (int part = 0; part < 4; part++)
        symbol[8 * part +: 8] = 8'(int'($signed(symbol[8 * part +: 8])) * tx_gain[lane] / 64);
    return symbol;
  endfunction

  // Each sample is the linear pulse between two symbols, taken at a fractional delay in 1/64 sample. A held pulse
  // repeats each symbol in both of its samples, which gives two equal correlation lags.
  function automatic logic [63:0] tx_lane(int lane, int index);
    logic [63:0] data;
    logic [31:0] left;
    logic [31:0] right;
    int delay;
    int position;
    int first;
    int weight;
    int value;
    delay = tx_delay_at(lane, index);
    for (int which = 0; which < 2; which++) begin
      position = 64 * (2 * index + which) - delay;
      first = floor_div(position, 128);
      weight = tx_hold[lane] ? 0 : position - 128 * first;
      left = tx_symbol(lane, first);
      right = tx_symbol(lane, first + 1);
      for (int part = 0; part < 4; part++) begin
        value = int'($signed(left[8 * part +: 8])) * (128 - weight) + int'($signed(right[8 * part +: 8])) * weight;
        value = (value + 64) >>> 7;
        if (tx_noise[lane] > 0)
          value += int'(mix(lane, 2 * index + which, part + 4, stimulus_seed) % (2 * tx_noise[lane] + 1)) - tx_noise[lane];
        data[32 * (part / 2) + 16 * which + 8 * (part % 2) +: 8] = 8'(saturate8(value));
      end
    end
    return data;
  endfunction

  // interpolator weights
  int weights [32][4];

  initial begin
    for (int fraction = 0; fraction < 32; fraction++)
      for (int tap = 0; tap < 4; tap++)
        weights[fraction][tap] = coefficient(fraction, tap);
  end

  // inputs as the clk domain sees them
  int input_kind [CYCLES];
  bit input_taken [CYCLES];
  int input_beat [CYCLES];
  logic [511:0] input_data [CYCLES];
  bit rst_ring [CYCLES];

  logic [63:0] beat_data [LANES][BEATS];
  logic [31:0] beat_symbol [LANES][BEATS];
  logic [31:0] beat_output [LANES][BEATS];
  logic [255:0] beat_phases [LANES][BEATS];
  int beat_cycle [BEATS];
  int dut_beat = 0;
  int tx_offset = 0;

  function automatic bit in_reset(int at);
    if (at < 2)
      return 1'b1;
    return !rst_ring[(at - 2) & (CYCLES - 1)];
  endfunction

  function automatic string input_at(int at);
    int slot;
    string kind;
    if (at < 0)
      return "before the first cycle";
    slot = at % CYCLES;
    kind = "sample";
    if (input_kind[slot] == KIND_CONFIG)
      kind = "configuration";
    if (input_kind[slot] == KIND_IDLE)
      return $sformatf("cycle %0d idle", at);
    if (!input_taken[slot])
      return $sformatf("cycle %0d %s beat dropped in reset", at, kind);
    if (input_kind[slot] == KIND_CONFIG)
      return $sformatf("cycle %0d configuration beat, lane 0 address %02h data %08h status %b", at,
                       input_data[slot][7:0], input_data[slot][63:32], input_data[slot][9]);
    return $sformatf("cycle %0d sample beat %0d (frame index %0d)", at, input_beat[slot], input_beat[slot] % PERIOD);
  endfunction

  // driver state
  logic [511:0] config_queue [$];
  logic [511:0] config_beat = '0;
  bit traffic = 1'b0;
  int idle_left = 0;
  int rst_low_left = 24;
  int rst_request = 0;
  int config_hold_until = 26;
  int status_interval = 0;
  bit gap_before_windows = 1'b0;
  int previous_kind = KIND_IDLE;

  // configuration as the design holds it
  bit reg_enable [LANES];
  int reg_acq_start [LANES];
  int reg_static [LANES];
  logic [9:0] pass_seed_x [LANES];
  logic [9:0] pass_seed_y [LANES];
  int out_deskew [LANES];
  int reg_loop_gain = 32'h402;
  int reg_tune_base = 32'h800000;
  int reg_acq_threshold = 512;
  int reg_trk_threshold = 256;
  int reg_sequence = 32'h32;

  // expected sequence of each subcarrier
  int sequence_state [LANES];
  int sequence_offset [LANES];
  int sequence_hits [LANES];
  int sequence_misses [LANES];
  bit window_armed [LANES];
  bit window_capturing [LANES];
  bit window_outstanding [LANES];
  bit window_stale [LANES];
  int window_count [LANES];
  int window_first_beat [LANES];
  int window_offset [LANES];
  int window_passes [LANES];
  int window_last_cycle [LANES];
  int window_last_beat [LANES];
  int window_estimate_cycle [LANES];
  logic [9:0] window_seed_x [LANES];
  logic [9:0] window_seed_y [LANES];
  int previous_hit_beat [LANES];
  int estimate_kind [LANES];
  int estimate_cycle [LANES];
  int estimate_threshold [LANES];
  int track_updates [LANES];
  int state_ring [LANES][CYCLES];
  int offset_ring [LANES][CYCLES];
  int pending_cycle = -1;
  int pending_latest = -1;
  int last_packet_cycle = -1;
  int last_hit_cycle = -100000;
  int last_hit_estimate = -100000;
  int hits_since_transfer = 0;
  int hit_tune_base = 32'h800000;

  // phase words seen at the outputs
  logic [255:0] phase_set [LANES];
  int checked_beat [LANES];
  int first_checked [LANES];
  int apply_cycle [LANES];
  int apply_beat [LANES];
  int apply_last_cycle [LANES];
  int apply_estimate [LANES];
  int apply_static [LANES];
  int apply_error [LANES];
  int lane_wraps [LANES];
  bit lane_applied [LANES];
  int slip_count [LANES];
  bit lane_locked [LANES];
  bit lane_locked_known [LANES];
  int marker_frame [LANES];
  bit marker_known [LANES];

  // figures
  // Latency runs from the input beat that carries the newest tap of a symbol to the output beat that shows it, less
  // the deskew, and counts only where every cycle in flight carried a sample beat. The tap follows from the phase word
  // that the outputs identify.
  // The update interval is the number of sample beats between the last beats of two consecutive tracking windows of
  // one subcarrier, which the frame count of the stimulus places. Each hit shows at the outputs as its phase change
  // on the beat that the schedule gives.
  // The phase update runs from the last beat of a tracking window to the first input beat whose symbol shows the new
  // phase word, plus the two cycles in which the word reaches the phase register beside each interpolator.
  // Symbols per cycle are the symbol beats of a lane in the workload window whose content is the interpolation of the
  // samples sent, over the cycles of the window. Both streams of a lane share its beats.
  int latency_max = -1;
  int gap_latency_max = -1;
  int gap_cycles_max = 0;
  int update_interval_max = -1;
  int phase_update_max = -1;
  int unchanged_updates = 0;
  int phase_changes = 0;
  bit window_open = 1'b0;
  int window_cycles = 0;
  int stream_count [LANES];
  bit decision_check = 1'b0;
  int decision_total [LANES];
  int decision_errors [LANES];
  int packets = 0;
  int replies = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b0;
      tx_phase[lane] = 0;
      tx_delay[lane] = 0;
      tx_drift[lane] = 0;
      tx_gain[lane] = 64;
      tx_cosine[lane] = 64;
      tx_sine[lane] = 0;
      tx_hold[lane] = 1'b0;
      tx_silent[lane] = 1'b0;
      tx_noise[lane] = 0;
      pilot_fixed[lane] = 1'b0;
      tx_seed_x[lane] = SEED_X_RESET;
      tx_seed_y[lane] = SEED_Y_RESET;
      tx_bits_x[lane] = pilot_bits(SEED_X_RESET);
      tx_bits_y[lane] = pilot_bits(SEED_Y_RESET);
      set_tx_seeds(lane, SEED_X_RESET, SEED_Y_RESET, 32'h7fffffff);
      steep_first[lane] = -1;
      steep_last[lane] = -2;
      stream_count[lane] = 0;
      decision_total[lane] = 0;
      decision_errors[lane] = 0;
      track_updates[lane] = 0;
    end
    reset_expectations();
  end

  // Bring every expectation of the clk domain to its reset value.
  function automatic void reset_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_enable[lane] = 1'b0;
      reg_acq_start[lane] = 0;
      reg_static[lane] = 0;
      pass_seed_x[lane] = SEED_X_RESET;
      pass_seed_y[lane] = SEED_Y_RESET;
      out_deskew[lane] = 0;
      sequence_state[lane] = int'(ST_IDLE);
      sequence_offset[lane] = 0;
      sequence_hits[lane] = 0;
      sequence_misses[lane] = 0;
      window_armed[lane] = 1'b0;
      window_capturing[lane] = 1'b0;
      window_outstanding[lane] = 1'b0;
      window_stale[lane] = 1'b0;
      window_count[lane] = 0;
      previous_hit_beat[lane] = -1;
      estimate_kind[lane] = ESTIMATE_NONE;
      estimate_cycle[lane] = -100000;
      estimate_threshold[lane] = 0;
      phase_set[lane] = '0;
      phase_set[lane][PHASE_RESET] = 1'b1;
      checked_beat[lane] = -1;
      first_checked[lane] = -1;
      apply_cycle[lane] = -1;
      apply_beat[lane] = -1;
      apply_static[lane] = 0;
      apply_error[lane] = 0;
      lane_wraps[lane] = 0;
      lane_applied[lane] = 1'b0;
      slip_count[lane] = 0;
      lane_locked[lane] = 1'b0;
      lane_locked_known[lane] = 1'b1;
      marker_frame[lane] = 0;
      marker_known[lane] = 1'b1;
    end
    reg_loop_gain = 32'h402;
    reg_tune_base = 32'h800000;
    reg_acq_threshold = 512;
    reg_trk_threshold = 256;
    reg_sequence = 32'h32;
    pending_cycle = -1;
    pending_latest = -1;
    // A request raised before the reset is kept until its acknowledge returns, so its word may still rise at the port.
    hits_since_transfer = (hits_since_transfer > 0 && last_hit_estimate + 7 < cycle - 1) ? 1 : 0;
  endfunction

  // clk side, once per cycle at the falling edge
  always @(negedge clk) begin
    if (cycle >= 0 && !failed) begin
      compare_outputs();
      drive_inputs();
      predict_cycle();
      check_outputs();
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: the %s run is still going after %0d cycles", test_name, cycle_limit));
    end
  end

  function automatic void compare_outputs();
    int lane;
    if (cycle < 3)
      return;
    if (dut_tvalid === model_tvalid && dut_tuser === model_tuser && dut_tdata === model_tdata)
      return;
    lane = -1;
    for (int index = LANES - 1; index >= 0; index--)
      if (dut_tdata[32 * index +: 32] !== model_tdata[32 * index +: 32])
        lane = index;
    if (lane < 0)
      fail($sformatf("m_axis differs from the model: tvalid %b, model %b; tuser %b, model %b; tdata %064h in both; input %s",
                     dut_tvalid, model_tvalid, dut_tuser, model_tuser, dut_tdata, input_at(cycle - LATENCY)));
    else
      fail($sformatf("m_axis differs from the model in lane %0d: %08h, model %08h (tvalid %b/%b, tuser %b/%b); input %s; subcarrier in %s",
                     lane, dut_tdata[32 * lane +: 32], model_tdata[32 * lane +: 32], dut_tvalid, model_tvalid,
                     dut_tuser, model_tuser, input_at(cycle - LATENCY), state_name(sequence_state[lane])));
  endfunction

  function automatic void drive_inputs();
    int slot;
    int kind;
    logic [511:0] data;
    slot = cycle & (CYCLES - 1);

    // drive the clk reset
    if (rst_request > 0 && rst_low_left == 0) begin
      rst_low_left = rst_request;
      rst_request = 0;
      config_hold_until = cycle + rst_low_left + 2;
      $display("cycle %0d: rst_n low for %0d cycles", cycle, rst_low_left);
    end
    rst_n = (rst_low_left == 0);
    if (rst_low_left > 0)
      rst_low_left--;
    rst_ring[slot] = rst_n;
    if (in_reset(cycle))
      dut_beat = 0;

    // request status at a fixed interval
    if (status_interval > 0 && cycle % status_interval == 0 && !in_reset(cycle))
      request_status();

    // choose the beat
    kind = KIND_IDLE;
    if (config_queue.size() > 0 && cycle >= config_hold_until)
      kind = KIND_CONFIG;
    else if (idle_left > 0)
      idle_left--;
    else if (traffic)
      kind = KIND_SAMPLE;

    // leave a free cycle ahead of a window start
    if (kind == KIND_SAMPLE && gap_before_windows && previous_kind == KIND_SAMPLE)
      for (int lane = 0; lane < LANES; lane++)
        if (window_armed[lane] && dut_beat % PERIOD == sequence_offset[lane])
          kind = KIND_IDLE;
    previous_kind = kind;

    // drive it
    data = '0;
    if (kind == KIND_CONFIG) begin
      data = config_queue.pop_front();
    end else if (kind == KIND_SAMPLE) begin
      for (int lane = 0; lane < LANES; lane++)
        data[64 * lane +: 64] = tx_lane(lane, tx_count);
    end else begin
      // Fill an idle beat with noise, which the design must ignore.
      for (int word = 0; word < 16; word++)
        data[32 * word +: 32] = mix(word, cycle, 3, stimulus_seed);
    end
    s_axis_tdata = data;
    s_axis_tvalid = (kind != KIND_IDLE);
    s_axis_tuser = (kind == KIND_CONFIG);

    // record it
    input_kind[slot] = kind;
    input_data[slot] = data;
    input_taken[slot] = (kind != KIND_IDLE) && !in_reset(cycle);
    input_beat[slot] = -1;
    if (kind == KIND_SAMPLE) begin
      if (input_taken[slot]) begin
        if (dut_beat == 0)
          tx_offset = tx_count;
        input_beat[slot] = dut_beat;
        beat_cycle[dut_beat & (BEATS - 1)] = cycle;
        for (int lane = 0; lane < LANES; lane++) begin
          beat_data[lane][dut_beat & (BEATS - 1)] = data[64 * lane +: 64];
          beat_symbol[lane][dut_beat & (BEATS - 1)] = tx_symbol(lane, tx_count);
        end
        dut_beat++;
      end
      tx_count++;
    end
  endfunction

  // configuration that takes effect in this cycle
  function automatic bit config_effect(int age, output logic [511:0] data);
    int slot;
    data = '0;
    if (cycle < age)
      return 1'b0;
    slot = (cycle - age) & (CYCLES - 1);
    if (!input_taken[slot] || input_kind[slot] != KIND_CONFIG)
      return 1'b0;
    for (int at = cycle - age + 1; at <= cycle; at++)
      if (in_reset(at))
        return 1'b0;
    data = input_data[slot];
    return 1'b1;
  endfunction

  function automatic void predict_cycle();
    logic [511:0] data;
    int slot;
    int address;
    int value;
    slot = cycle & (CYCLES - 1);
    if (in_reset(cycle - 1)) begin
      reset_expectations();
      record_states();
      return;
    end

    // decisions on estimates
    for (int lane = 0; lane < LANES; lane++)
      if (window_outstanding[lane] && cycle == window_estimate_cycle[lane] + 2)
        decide(lane);

    // top registers, two cycles after the beat
    if (config_effect(2, data)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (data[64 * lane + 8]) begin
          address = data[64 * lane +: 8];
          value = data[64 * lane + 32 +: 32];
          case (address)
            REG_ENABLE: set_enable(lane, value[0]);
            REG_ACQ_START: reg_acq_start[lane] = value & 12'hfff;
            REG_STATIC_OFFSET: reg_static[lane] = int'($signed(12'(value)));
            default: ;
          endcase
          if (lane == 0) begin
            case (address)
              REG_LOOP_GAIN: reg_loop_gain = value & 11'h7ff;
              REG_TUNE_BASE: reg_tune_base = value & 24'hffffff;
              REG_ACQ_THRESHOLD: reg_acq_threshold = value & 16'hffff;
              REG_TRK_THRESHOLD: reg_trk_threshold = value & 16'hffff;
              REG_SEQUENCE: reg_sequence = value & 8'hff;
              default: ;
            endcase
          end
        end
      end
    end

    // seeds that a pass starting now loads
    if (config_effect(3, data)) begin
      for (int lane = 0; lane < LANES; lane++)
        if (data[64 * lane + 8] && data[64 * lane +: 8] == REG_SEED) begin
          pass_seed_x[lane] = data[64 * lane + 32 +: 10];
          pass_seed_y[lane] = data[64 * lane + 48 +: 10];
        end
    end
    for (int lane = 0; lane < LANES; lane++)
      if (window_outstanding[lane] && cycle == window_last_cycle[lane] + 3) begin
        window_seed_x[lane] = pass_seed_x[lane];
        window_seed_y[lane] = pass_seed_y[lane];
      end

    // windows and phase words
    if (input_taken[slot] && input_kind[slot] == KIND_SAMPLE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        capture(lane, input_beat[slot]);
        if (apply_cycle[lane] >= 0 && cycle >= apply_cycle[lane]) begin
          apply_beat[lane] = input_beat[slot];
          apply_cycle[lane] = -1;
        end
      end
    end
    record_states();
  endfunction

  function automatic void record_states();
    for (int lane = 0; lane < LANES; lane++) begin
      state_ring[lane][cycle & (CYCLES - 1)] = sequence_state[lane];
      offset_ring[lane][cycle & (CYCLES - 1)] = sequence_offset[lane];
    end
  endfunction

  function automatic void status_event(int held);
    if (pending_cycle < 0)
      pending_cycle = held + 1;
    pending_latest = held + 1;
  endfunction

  function automatic void set_enable(int lane, bit enable);
    reg_enable[lane] = enable;
    if (enable && sequence_state[lane] == int'(ST_IDLE)) begin
      sequence_state[lane] = int'(ST_ACQUIRE);
      sequence_offset[lane] = reg_acq_start[lane];
      sequence_hits[lane] = 0;
      sequence_misses[lane] = 0;
      window_armed[lane] = !window_outstanding[lane] && !window_capturing[lane];
      status_event(cycle);
      $display("cycle %0d: subcarrier %0d IDLE -> ACQUIRE at window offset %0d", cycle, lane, sequence_offset[lane]);
    end else if (!enable && sequence_state[lane] != int'(ST_IDLE)) begin
      sequence_state[lane] = int'(ST_IDLE);
      window_armed[lane] = 1'b0;
      previous_hit_beat[lane] = -1;
      if (window_outstanding[lane] || window_capturing[lane])
        window_stale[lane] = 1'b1;
      status_event(cycle);
      $display("cycle %0d: subcarrier %0d -> IDLE", cycle, lane);
    end
  endfunction

  function automatic void capture(int lane, int beat);
    if (window_capturing[lane]) begin
      window_count[lane]++;
      if (window_count[lane] == WINDOW) begin
        window_capturing[lane] = 1'b0;
        window_outstanding[lane] = 1'b1;
        window_last_cycle[lane] = cycle;
        window_last_beat[lane] = beat;
        window_estimate_cycle[lane] = cycle + 16 + 256 * window_passes[lane];
        // Send steep symbol edges where the new phase word will apply, so that even a step of 1/32 sample shows in its first beat.
        if (sequence_state[lane] == int'(ST_TRACK) && !window_stale[lane]) begin
          steep_first[lane] = tx_count + 200;
          steep_last[lane] = tx_count + 290;
        end
      end
    end else if (window_armed[lane] && beat % PERIOD == sequence_offset[lane]) begin
      window_armed[lane] = 1'b0;
      window_capturing[lane] = 1'b1;
      window_count[lane] = 1;
      window_first_beat[lane] = beat;
      window_offset[lane] = sequence_offset[lane];
      window_passes[lane] = (sequence_state[lane] == int'(ST_ACQUIRE)) ? ACQ_PASSES : 1;
    end
  endfunction

  // peak field of an aligned pilot, from the number of terms per lag and the level of the subcarrier
  function automatic int full_peak(int lane, int terms);
    int sum;
    sum = (2 * (LEVEL_HIGH * tx_gain[lane] / 64) * terms) >>> 5;
    return (2 * sum * sum) >>> 9;
  endfunction

  // The pilot of a window gives a peak at twice its symbol offset, plus one sample past half a sample of delay.
  function automatic void expected_peak(int lane, output bit hit, output int lag, output int error);
    int position;
    int delta;
    int start;
    bit use_next;
    hit = 1'b0;
    lag = -1;
    error = 0;
    // A silent subcarrier sums to zero at every lag, so its peak of 0 stands at lag 0 and passes a threshold of 0.
    if (tx_silent[lane]) begin
      lag = 0;
      hit = (window_passes[lane] > 1) ? reg_acq_threshold == 0 : reg_trk_threshold == 0;
      return;
    end
    if (!tx_pilot[lane])
      return;
    position = frame_of(tx_phase[lane] - tx_offset);
    delta = frame_of(position - window_offset[lane]);
    if (delta >= PERIOD - 1)
      delta -= PERIOD;
    start = window_first_beat[lane] + delta + tx_offset;
    use_next = pilot_uses_next(lane, start);
    if ((use_next ? tx_next_seed_x[lane] : tx_seed_x[lane]) != window_seed_x[lane])
      return;
    if ((use_next ? tx_next_seed_y[lane] : tx_seed_y[lane]) != window_seed_y[lane])
      return;
    lag = 2 * delta + (tx_delay_at(lane, start) >= 32 ? 1 : 0);
    error = 64 * (2 * delta - LAGS / 2) + tx_delay_at(lane, start);
    hit = lag >= 0 && lag < window_passes[lane] * LAGS;
    if (reg_acq_threshold > full_peak(lane, ACQ_LENGTH) / 2 || reg_trk_threshold > full_peak(lane, TRACK_LENGTH) / 2)
      fail($sformatf("subcarrier %0d: a threshold lies above the pilot peaks that the run expects", lane));
    // An acquisition window whose pilot lies one sample past its last lag holds about a quarter of the peak there.
    if (window_passes[lane] > 1 && lag == window_passes[lane] * LAGS) begin
      if (tx_delay_at(lane, start) >= 8 || (reg_acq_threshold * 6 > full_peak(lane, ACQ_LENGTH)
                                            && reg_acq_threshold * 8 < full_peak(lane, ACQ_LENGTH) * 3))
        fail($sformatf("subcarrier %0d: the stimulus leaves its pilot too near the threshold past the last lag", lane));
      hit = reg_acq_threshold * 6 <= full_peak(lane, ACQ_LENGTH);
      lag = window_passes[lane] * LAGS - 1;
    end
    // In a tracking window a pilot one sample past either end still gives its largest sum at that end.
    if (window_passes[lane] == 1 && (lag == -1 || lag == LAGS)) begin
      hit = 1'b1;
      lag = (lag < 0) ? 0 : LAGS - 1;
    end
  endfunction

  // Give the next window of a subcarrier another level, carrier phase and delay. Subcarriers 0 to 3 send held
  // pulses at moderate to full scale, whose equal lags put the fraction at its limit of 32, with the peak at an even
  // or an odd lag. Subcarriers 4 to 7 send weak pilots, whose small denominators let the low bits of every square
  // reach the fraction. The seed moves every subcarrier to other variants.
  bit vary_windows = 1'b0;
  int pilot_variant [LANES];

  function automatic void vary_pilot(int lane);
    int held_gain [8] = '{100, 40, 90, 20, 64, 10, 80, 28};
    int weak_gain [8] = '{2, 5, 3, 8, 4, 12, 6, 24};
    int weak_delay [8] = '{8, 44, 16, 52, 20, 60, 12, 40};
    int cosine [10] = '{64, 60, 52, 41, 22, 0, -27, -60, -45, 17};
    int sine [10] = '{0, 22, 37, 49, 60, 64, 58, 22, -45, -62};
    int variant;
    if (pilot_fixed[lane])
      return;
    variant = pilot_variant[lane] + 3 * lane + 5 * int'(stimulus_seed - 1);
    pilot_variant[lane]++;
    tx_cosine[lane] = cosine[variant % 10];
    tx_sine[lane] = sine[variant % 10];
    // A held pulse ignores the weight, so any delay from 1 to 63 moves its pair of equal lags by one sample.
    if (lane < 4) begin
      tx_hold[lane] = 1'b1;
      tx_delay[lane] = ((variant / 3) % 2 == 0) ? 0 : 63;
      tx_gain[lane] = held_gain[variant % 8];
    end else begin
      tx_hold[lane] = 1'b0;
      tx_delay[lane] = weak_delay[variant % 8];
      tx_gain[lane] = weak_gain[variant % 8];
    end
  endfunction

  function automatic void decide(int lane);
    bit hit;
    int lag;
    int error;
    int previous;
    int previous_offset;
    int needed;
    window_outstanding[lane] = 1'b0;
    if (window_stale[lane] || sequence_state[lane] == int'(ST_IDLE)) begin
      window_stale[lane] = 1'b0;
      window_armed[lane] = (sequence_state[lane] != int'(ST_IDLE));
      return;
    end
    expected_peak(lane, hit, lag, error);
    previous = sequence_state[lane];
    previous_offset = sequence_offset[lane];
    estimate_cycle[lane] = window_estimate_cycle[lane];
    estimate_kind[lane] = tx_pilot[lane] ? ESTIMATE_MISS : ESTIMATE_DARK;
    if (hit && (sequence_state[lane] == int'(ST_ACQUIRE) || (lag > 0 && lag < LAGS - 1)))
      estimate_kind[lane] = ESTIMATE_HIT;
    case (sequence_state[lane])
      int'(ST_ACQUIRE): begin
        estimate_threshold[lane] = reg_acq_threshold;
        if (hit) begin
          sequence_state[lane] = int'(ST_CONFIRM);
          sequence_hits[lane] = 0;
          sequence_offset[lane] = frame_of(sequence_offset[lane] + (lag >> 1) - LAGS / 4);
        end else begin
          sequence_offset[lane] = frame_of(sequence_offset[lane] + ACQ_STEP);
        end
      end
      int'(ST_CONFIRM): begin
        estimate_threshold[lane] = reg_trk_threshold;
        needed = (reg_sequence & 15) == 0 ? 1 : (reg_sequence & 15);
        if (hit && lag > 0 && lag < LAGS - 1) begin
          sequence_hits[lane]++;
          if (sequence_hits[lane] >= needed) begin
            sequence_state[lane] = int'(ST_TRACK);
            sequence_misses[lane] = 0;
            lane_wraps[lane] = 0;
          end
        end else begin
          sequence_state[lane] = int'(ST_ACQUIRE);
        end
      end
      default: begin
        estimate_threshold[lane] = reg_trk_threshold;
        needed = ((reg_sequence >> 4) & 15) == 0 ? 1 : ((reg_sequence >> 4) & 15);
        if (hit && lag > 0 && lag < LAGS - 1) begin
          sequence_misses[lane] = 0;
          apply_error[lane] = error;
          track_hit(lane);
        end else begin
          // An update interval spans only windows that the stimulus lets hit.
          sequence_misses[lane]++;
          previous_hit_beat[lane] = -1;
          if (sequence_misses[lane] >= needed)
            sequence_state[lane] = int'(ST_ACQUIRE);
          if (hit && (lag == 0 || lag == LAGS - 1))
            sequence_offset[lane] = frame_of(sequence_offset[lane] + ((lag - LAGS / 2) >>> 1));
        end
      end
    endcase
    window_armed[lane] = 1'b1;
    if (vary_windows)
      vary_pilot(lane);
    if (sequence_state[lane] != previous) begin
      status_event(cycle);
      $display("cycle %0d: subcarrier %0d %s -> %s, window offset %0d", cycle, lane, state_name(previous),
               state_name(sequence_state[lane]), sequence_offset[lane]);
    end else if (sequence_state[lane] != int'(ST_ACQUIRE) && sequence_offset[lane] != previous_offset) begin
      $display("cycle %0d: subcarrier %0d peak at the edge of its lags, window offset %0d -> %0d", cycle, lane,
               previous_offset, sequence_offset[lane]);
    end
  endfunction

  function automatic void track_hit(int lane);
    int interval;
    track_updates[lane]++;
    hits_since_transfer++;
    hit_tune_base = reg_tune_base;
    last_hit_cycle = cycle;
    last_hit_estimate = window_estimate_cycle[lane];
    apply_cycle[lane] = window_estimate_cycle[lane] + 6;
    apply_beat[lane] = -1;
    apply_last_cycle[lane] = window_last_cycle[lane];
    apply_estimate[lane] = window_estimate_cycle[lane];
    apply_static[lane] = reg_static[lane];
    if (previous_hit_beat[lane] >= 0) begin
      interval = window_last_beat[lane] - previous_hit_beat[lane];
      if (interval > update_interval_max)
        update_interval_max = interval;
    end
    previous_hit_beat[lane] = window_last_beat[lane];
  endfunction

  // output checks

  function automatic logic [31:0] interpolated(int lane, int beat, int phase);
    logic [31:0] symbol;
    logic [63:0] data;
    int delay;
    int base;
    int sum;
    int index;
    delay = phase >> 5;
    base = 2 * beat - delay - 2;
    for (int part = 0; part < 4; part++) begin
      sum = 0;
      for (int tap = 0; tap < 4; tap++) begin
        index = base + tap;
        if (index >= 0) begin
          data = beat_data[lane][(index >> 1) & (BEATS - 1)];
          sum += weights[phase & 31][tap] * int'($signed(data[32 * (part / 2) + 16 * (index & 1) + 8 * (part % 2) +: 8]));
        end
      end
      symbol[8 * part +: 8] = 8'(saturate8((sum + 64) >>> 7));
    end
    return symbol;
  endfunction

  function automatic logic [255:0] match_set(int lane, int beat, logic [31:0] seen, logic [255:0] candidates);
    logic [255:0] found;
    found = '0;
    for (int phase = 0; phase < 256; phase++)
      if (candidates[phase]) begin
        if (interpolated(lane, beat, phase) == seen)
          found[phase] = 1'b1;
      end
    return found;
  endfunction

  function automatic int lowest(logic [255:0] set);
    for (int phase = 0; phase < 256; phase++)
      if (set[phase])
        return phase;
    return -1;
  endfunction

  function automatic int common_delay(logic [255:0] set);
    int delay;
    delay = -1;
    for (int phase = 0; phase < 256; phase++)
      if (set[phase]) begin
        if (delay >= 0 && delay != (phase >> 5))
          return -1;
        delay = phase >> 5;
      end
    return delay;
  endfunction

  // earliest beat from which some new phase word explains every output up to the change
  function automatic int localize(int lane, int beat, logic [255:0] found);
    int earliest;
    int first;
    earliest = beat;
    for (int phase = 0; phase < 256; phase++)
      if (found[phase]) begin
        first = beat;
        while (first - 1 >= first_checked[lane] && beat - first < 64) begin
          if (interpolated(lane, first - 1, phase) != beat_output[lane][(first - 1) & (BEATS - 1)])
            break;
          first--;
        end
        if (first < earliest)
          earliest = first;
      end
    return earliest;
  endfunction

  function automatic void phase_change(int lane, int beat, logic [255:0] found);
    int earliest;
    int old_phase;
    int new_phase;
    int wraps;
    int measured;
    if (apply_beat[lane] < 0 || beat < apply_beat[lane])
      fail($sformatf("subcarrier %0d: the phase word changed at beat %0d (input cycle %0d) with no tracking update due; lane %08h",
                     lane, beat, beat_cycle[beat & (BEATS - 1)], beat_output[lane][beat & (BEATS - 1)]));
    earliest = localize(lane, beat, found);
    if (earliest > apply_beat[lane])
      fail($sformatf("subcarrier %0d: the new phase word first shows at beat %0d (input cycle %0d), the schedule gives beat %0d (input cycle %0d)",
                     lane, earliest, beat_cycle[earliest & (BEATS - 1)], apply_beat[lane], beat_cycle[apply_beat[lane] & (BEATS - 1)]));
    // The common phase and the mean error stay within a sample of each other, so a wrap shows as 128 in 1/64 sample.
    old_phase = lowest(phase_set[lane]);
    new_phase = lowest(found);
    wraps = rounded_quotient(2 * new_phase - (256 - apply_error[lane] + apply_static[lane] + 128 * lane_wraps[lane]), 128);
    lane_wraps[lane] += wraps;
    if (wraps != 0) begin
      slip_count[lane] += (wraps < 0) ? -wraps : wraps;
      if (last_packet_cycle <= apply_estimate[lane] + 7 && pending_cycle < 0)
        pending_cycle = apply_estimate[lane] + 7;
      if (apply_estimate[lane] + 7 > pending_latest)
        pending_latest = apply_estimate[lane] + 7;
    end
    // The phase register beside each interpolator holds the word two cycles after the beat at the input port.
    measured = beat_cycle[beat & (BEATS - 1)] + 2 - apply_last_cycle[lane];
    if (measured > phase_update_max)
      phase_update_max = measured;
    phase_changes++;
    $display("cycle %0d: subcarrier %0d phase word %0d -> %0d from beat %0d, %0d cycles after the last beat of its window%s",
             cycle, lane, old_phase, new_phase, beat, measured, wraps != 0 ? $sformatf(", %0d slip", wraps) : "");
    phase_set[lane] = found;
    apply_beat[lane] = -1;
    lane_applied[lane] = 1'b1;
  endfunction

  function automatic void check_lane(int lane, int beat, logic [31:0] seen);
    logic [255:0] found;
    if (beat <= checked_beat[lane]) begin
      found = match_set(lane, beat, seen, beat_phases[lane][beat & (BEATS - 1)]);
      if (found == '0)
        fail($sformatf("lane %0d repeats beat %0d as %08h, expected %08h", lane, beat, seen,
                       interpolated(lane, beat, lowest(beat_phases[lane][beat & (BEATS - 1)]))));
      return;
    end
    if (first_checked[lane] < 0)
      first_checked[lane] = beat;
    checked_beat[lane] = beat;
    beat_output[lane][beat & (BEATS - 1)] = seen;
    found = match_set(lane, beat, seen, phase_set[lane]);
    if (found == '0) begin
      found = match_set(lane, beat, seen, {256{1'b1}});
      if (found == '0)
        fail($sformatf("lane %0d holds %08h for beat %0d (input cycle %0d), which no phase word gives; phase word %0d gives %08h",
                       lane, seen, beat, beat_cycle[beat & (BEATS - 1)], lowest(phase_set[lane]),
                       interpolated(lane, beat, lowest(phase_set[lane]))));
      else
        phase_change(lane, beat, found);
    end else begin
      phase_set[lane] = found;
    end
    beat_phases[lane][beat & (BEATS - 1)] = phase_set[lane];
    if (apply_beat[lane] >= 0 && beat > apply_beat[lane] + 48) begin
      apply_beat[lane] = -1;
      unchanged_updates++;
    end
  endfunction

  // state and window offset of a subcarrier as held in a recent cycle
  function automatic bit held_state(int lane, int at, output int state, output int offset);
    state = state_ring[lane][at & (CYCLES - 1)];
    offset = offset_ring[lane][at & (CYCLES - 1)];
    return at >= 0 && at <= cycle && cycle - at < CYCLES;
  endfunction

  function automatic void check_symbol_lane(int lane, int beat);
    logic [31:0] seen;
    logic [31:0] sent;
    int shown;
    int delay;
    int newest;
    int gaps;
    int latency;
    int state;
    int offset;
    bit known;
    seen = dut_tdata[32 * lane +: 32];
    shown = beat - out_deskew[lane];
    if (shown < 0) begin
      if (seen != '0)
        fail($sformatf("lane %0d holds %08h in beat %0d, before %0d beats of deskew have passed", lane, seen, beat, out_deskew[lane]));
      lane_locked[lane] = 1'b0;
      lane_locked_known[lane] = 1'b1;
      return;
    end
    check_lane(lane, shown, seen);

    // latency from the beat of the newest tap, less the deskew
    delay = common_delay(phase_set[lane]);
    if (delay >= 0) begin
      newest = shown - delay / 2;
      if (newest >= 0) begin
        latency = cycle - beat_cycle[newest & (BEATS - 1)] - out_deskew[lane];
        gaps = (beat_cycle[beat & (BEATS - 1)] - beat_cycle[newest & (BEATS - 1)]) - (beat - newest);
        if (latency != LATENCY + delay / 2 + gaps)
          fail($sformatf("lane %0d: latency %0d cycles beyond the deskew, the interface gives %0d with %0d free cycles in flight",
                         lane, latency, LATENCY + delay / 2 + gaps, gaps));
        if (gaps == 0) begin
          if (latency > latency_max)
            latency_max = latency;
          if (latency > 16)
            fail($sformatf("lane %0d: latency %0d cycles beyond the deskew, more than 16", lane, latency));
        end else if (latency > gap_latency_max) begin
          gap_latency_max = latency;
          gap_cycles_max = gaps;
        end
      end
    end

    // locked flag and pilot-start marker of the deskew word, from the cycle the symbol reaches the write register
    known = held_state(lane, beat_cycle[shown & (BEATS - 1)] + 7, state, offset);
    lane_locked[lane] = (state == int'(ST_TRACK));
    lane_locked_known[lane] = known;
    if (!known)
      marker_known[lane] = 1'b0;
    else if (state == int'(ST_TRACK) && shown % PERIOD == frame_of(offset + LAGS / 4)) begin
      marker_frame[lane] = shown % PERIOD;
      marker_known[lane] = 1'b1;
    end

    // symbol decisions at the centre
    if (decision_check && known && state == int'(ST_TRACK) && lane_applied[lane] && reg_static[lane] == 0
        && shown - 2 >= first_checked[lane]) begin
      sent = beat_symbol[lane][(shown - 2) & (BEATS - 1)];
      for (int part = 0; part < 4; part++) begin
        decision_total[lane]++;
        if (seen[8 * part + 7] != sent[8 * part + 7] || seen[8 * part +: 8] == 8'd0)
          decision_errors[lane]++;
      end
    end
    if (window_open && state == int'(ST_TRACK))
      stream_count[lane]++;
  endfunction

  function automatic void check_outputs();
    logic [511:0] data;
    int source;
    bit flushed;

    // deskew of the output beats, four cycles after the beat
    if (in_reset(cycle - 1))
      for (int lane = 0; lane < LANES; lane++)
        out_deskew[lane] = 0;
    if (config_effect(4, data))
      for (int lane = 0; lane < LANES; lane++)
        if (data[64 * lane + 8] && data[64 * lane +: 8] == REG_DESKEW)
          out_deskew[lane] = (data[64 * lane + 32 +: 5] == 5'd31) ? 30 : int'(data[64 * lane + 32 +: 5]);
    if (cycle < 3)
      return;

    // A register in reset in one cycle holds its reset value from the next.
    source = cycle - LATENCY;
    flushed = 1'b0;
    for (int at = cycle - LATENCY; at < cycle; at++)
      if (in_reset(at))
        flushed = 1'b1;
    if (window_open)
      window_cycles++;
    if (source < 0 || flushed) begin
      if (dut_tvalid || dut_tuser || dut_tdata != '0)
        fail($sformatf("the output must stay low around a reset: tvalid %b tuser %b tdata %064h", dut_tvalid, dut_tuser, dut_tdata));
      return;
    end
    if (input_taken[source & (CYCLES - 1)] && input_kind[source & (CYCLES - 1)] == KIND_SAMPLE) begin
      if (!dut_tvalid || dut_tuser)
        fail($sformatf("no symbol beat for the %s (tvalid %b tuser %b)", input_at(source), dut_tvalid, dut_tuser));
      for (int lane = 0; lane < LANES; lane++)
        check_symbol_lane(lane, input_beat[source & (CYCLES - 1)]);
    end else begin
      check_free_slot(source);
    end
  endfunction

  function automatic void check_free_slot(int source);
    bit reply;
    bit due;
    bit after_hit;
    reply = input_taken[source & (CYCLES - 1)] && input_kind[source & (CYCLES - 1)] == KIND_CONFIG && input_data[source & (CYCLES - 1)][9];
    due = reply || (pending_cycle >= 0 && pending_cycle <= cycle - 1);
    // A slip raises its event before the bench has seen the wrap at the outputs.
    after_hit = cycle - last_hit_cycle < 100;
    if (dut_tvalid && dut_tuser) begin
      if (!due && !after_hit)
        fail($sformatf("status packet %064h in the free slot of the %s, with no request or event; expected states %s",
                       dut_tdata, input_at(source), expected_states()));
      check_packet();
      packets++;
      if (reply)
        replies++;
      // A flag raised in the cycle of the packet stays raised for the next free slot.
      if (pending_cycle >= 0 && pending_cycle <= cycle - 1)
        pending_cycle = (pending_latest >= cycle) ? pending_latest : -1;
      last_packet_cycle = cycle;
      for (int lane = 0; lane < LANES; lane++)
        slip_count[lane] = 0;
    end else begin
      if (dut_tvalid || dut_tuser || dut_tdata != '0)
        fail($sformatf("the free slot of the %s is not clear: tvalid %b tuser %b tdata %064h", input_at(source), dut_tvalid, dut_tuser, dut_tdata));
      if (due)
        fail(reply ? $sformatf("no status reply in the slot of the %s", input_at(source))
                   : $sformatf("the status event of cycle %0d is not sent in the free slot of the %s", pending_cycle, input_at(source)));
    end
  endfunction

  function automatic string expected_states();
    string text;
    text = "";
    for (int lane = LANES - 1; lane >= 0; lane--)
      text = {text, $sformatf(" %s", state_name(sequence_state[lane]))};
    return {"(subcarrier 7 to 0)", text};
  endfunction

  function automatic void check_packet();
    logic [31:0] word;
    int state;
    int offset;
    int peak;
    for (int lane = 0; lane < LANES; lane++) begin
      word = dut_tdata[32 * lane +: 32];
      void'(held_state(lane, cycle - 1, state, offset));
      if (int'(word[1:0]) != state)
        fail($sformatf("status packet: subcarrier %0d reports %s, expected %s", lane, state_name(word[1:0]), state_name(state)));
      if (apply_cycle[lane] < 0 && apply_beat[lane] < 0 && cycle - last_hit_cycle >= 100) begin
        if (int'(word[5:2]) != (slip_count[lane] > 15 ? 15 : slip_count[lane]))
          fail($sformatf("status packet: subcarrier %0d reports %0d slips, the outputs show %0d", lane, word[5:2], slip_count[lane]));
      end
      if (lane_locked_known[lane] && word[6] != lane_locked[lane])
        fail($sformatf("status packet: lane %0d locked flag %b, expected %b", lane, word[6], lane_locked[lane]));
      if (marker_known[lane] && int'(word[18:7]) != marker_frame[lane])
        fail($sformatf("status packet: lane %0d pilot-start marker at frame index %0d, expected %0d", lane, word[18:7], marker_frame[lane]));
      peak = word[31:19];
      if (cycle - estimate_cycle[lane] > 8) begin
        if (estimate_kind[lane] == ESTIMATE_NONE && peak != 0)
          fail($sformatf("status packet: subcarrier %0d reports a peak of %0d before any estimate", lane, peak * 8));
        if (estimate_kind[lane] == ESTIMATE_HIT && peak < estimate_threshold[lane] / 8)
          fail($sformatf("status packet: subcarrier %0d reports a peak of %0d for a pilot, below its threshold %0d",
                         lane, peak * 8, estimate_threshold[lane]));
        if (estimate_kind[lane] == ESTIMATE_DARK && peak >= 32)
          fail($sformatf("status packet: subcarrier %0d reports a peak of %0d with no pilot", lane, peak * 8));
      end
    end
  endfunction

  // refclk side
  int ack_delay = 3;
  int release_delay = 2;
  bit ack_hold = 1'b0;
  bit release_hold = 1'b0;
  int responder_wait = 0;
  int ref_low_left = 6;
  int ref_request = 0;
  int ref_reset_on_ack = 0;
  int ref_reset_on_release = 0;
  bit release_after_reset = 1'b0;
  bit ref_rst_ring [16];
  bit prev_req = 1'b0;
  logic [23:0] prev_word = '0;
  bit ack_after_rise = 1'b0;
  bit ref_reset_since_rise = 1'b0;
  logic [23:0] last_word = '0;
  bit have_word = 1'b0;
  int new_transfers = 0;
  int resends = 0;
  int req_rises = 0;
  int req_falls = 0;
  int ack_rises = 0;
  int ack_falls = 0;
  int last_transfer_beat = -1;
  bit transfer_interval_check = 1'b0;
  int transfer_gap_max = 0;

  function automatic bit ref_in_reset(int at);
    if (at < 2)
      return 1'b1;
    return !ref_rst_ring[(at - 2) & 15];
  endfunction

  function automatic void start_ref_reset(int length);
    ref_low_left = length;
    $display("cycle %0d: ref_rst_n low for %0d refclk cycles (tune_req %b, tune_ack %b)", cycle, length, dut_tune_req, tune_ack);
  endfunction

  always @(negedge refclk) begin
    if (ref_cycle >= 0 && !failed) begin
      compare_tuning();
      check_tuning();
      drive_refclk_side();
    end
  end

  function automatic void compare_tuning();
    if (ref_cycle < 3)
      return;
    if (dut_tune_req !== model_tune_req || dut_tune_word !== model_tune_word)
      fail($sformatf("tuning port differs from the model at refclk cycle %0d: tune_req %b, model %b; tune_word %06h, model %06h; tune_ack %b",
                     ref_cycle, dut_tune_req, model_tune_req, dut_tune_word, model_tune_word, tune_ack));
  endfunction

  function automatic void check_tuning();
    int gap;
    int offset;
    if (ref_cycle < 3)
      return;
    if (ref_in_reset(ref_cycle))
      ref_reset_since_rise = 1'b1;
    if (ref_in_reset(ref_cycle - 1) && (dut_tune_req || dut_tune_word != '0))
      fail($sformatf("tune_req %b and tune_word %06h must be low in a refclk reset", dut_tune_req, dut_tune_word));
    if (prev_req && dut_tune_word != prev_word && (dut_tune_req || !ref_in_reset(ref_cycle - 1)))
      fail($sformatf("tune_word changed from %06h to %06h while tune_req was high", prev_word, dut_tune_word));
    if (prev_req && !dut_tune_req) begin
      req_falls++;
      if (!ack_after_rise && !ref_in_reset(ref_cycle) && !ref_in_reset(ref_cycle - 1))
        fail($sformatf("tune_req fell with no acknowledge raised after it rose (tune_word %06h)", dut_tune_word));
    end
    if (!prev_req && dut_tune_req) begin
      req_rises++;
      ack_after_rise = 1'b0;
      if (tune_ack)
        $display("cycle %0d: note: tune_req rises while tune_ack is still high", cycle);
      if (ref_reset_since_rise && have_word && dut_tune_word == last_word) begin
        resends++;
        $display("cycle %0d: tuning word %06h sent again after the refclk reset", cycle, dut_tune_word);
      end else begin
        if (hits_since_transfer == 0)
          fail($sformatf("tuning request with word %06h and no tracking update since the last transfer", dut_tune_word));
        offset = int'(dut_tune_word) - hit_tune_base;
        if (offset > 32768 || offset < -32768)
          fail($sformatf("tuning word %06h lies %0d from TUNE_BASE %06h", dut_tune_word, offset, hit_tune_base));
        hits_since_transfer = 0;
        new_transfers++;
        if (last_transfer_beat >= 0 && transfer_interval_check) begin
          gap = tx_count - last_transfer_beat;
          if (gap - 4096 > transfer_gap_max || 4096 - gap > transfer_gap_max)
            transfer_gap_max = (gap > 4096) ? gap - 4096 : 4096 - gap;
          if (gap < 4096 - 24 || gap > 4096 + 24)
            fail($sformatf("tuning transfers %0d sample beats apart, one pilot period is 4096", gap));
        end
        last_transfer_beat = tx_count;
        $display("cycle %0d: tuning word %06h", cycle, dut_tune_word);
      end
      last_word = dut_tune_word;
      have_word = 1'b1;
      ref_reset_since_rise = ref_in_reset(ref_cycle);
    end
    prev_req = dut_tune_req;
    prev_word = dut_tune_word;
  endfunction

  // The synthesizer answers four-phase, a few refclk cycles after each edge of tune_req.
  function automatic void drive_refclk_side();
    bit leaving_reset;
    if (ref_request > 0 && ref_low_left == 0) begin
      start_ref_reset(ref_request);
      ref_request = 0;
    end
    if (!tune_ack) begin
      if (dut_tune_req && !ack_hold) begin
        if (responder_wait >= ack_delay) begin
          tune_ack = 1'b1;
          ack_after_rise = 1'b1;
          ack_rises++;
          responder_wait = 0;
          if (ref_reset_on_ack > 0) begin
            start_ref_reset(ref_reset_on_ack);
            ref_reset_on_ack = 0;
          end
        end else begin
          responder_wait++;
        end
      end else begin
        responder_wait = 0;
      end
    end else begin
      leaving_reset = ref_cycle >= 2 && ref_in_reset(ref_cycle - 1) && !ref_in_reset(ref_cycle);
      if (release_after_reset && leaving_reset) begin
        tune_ack = 1'b0;
        ack_falls++;
        release_after_reset = 1'b0;
        release_hold = 1'b0;
        responder_wait = 0;
        $display("cycle %0d: tune_ack lowered in the first refclk cycle after the reset", cycle);
      end else if (!dut_tune_req && !release_hold) begin
        if (responder_wait >= release_delay) begin
          tune_ack = 1'b0;
          ack_falls++;
          responder_wait = 0;
          if (ref_reset_on_release > 0) begin
            start_ref_reset(ref_reset_on_release);
            ref_reset_on_release = 0;
          end
        end else begin
          responder_wait++;
        end
      end else begin
        responder_wait = 0;
      end
    end
    ref_rst_n = (ref_low_left == 0);
    if (ref_low_left > 0)
      ref_low_left--;
    ref_rst_ring[ref_cycle & 15] = ref_rst_n;
  endfunction

  // test steps

  function automatic void config_new();
    config_beat = '0;
  endfunction

  function automatic void config_write(int lane, logic [7:0] address, logic [31:0] value);
    config_beat[64 * lane +: 8] = address;
    config_beat[64 * lane + 8] = 1'b1;
    config_beat[64 * lane + 32 +: 32] = value;
  endfunction

  function automatic void config_push();
    config_queue.push_back(config_beat);
  endfunction

  function automatic void request_status();
    config_new();
    config_beat[9] = 1'b1;
    config_push();
  endfunction

  int lane_value [LANES];

  function automatic void write_lanes(logic [7:0] address, logic [7:0] mask);
    config_new();
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        config_write(lane, address, lane_value[lane]);
    config_push();
  endfunction

  function automatic void write_shared(logic [7:0] address, int value);
    config_new();
    config_write(0, address, value);
    config_push();
  endfunction

  // Move the pilot of a subcarrier to a given number of symbols after the offset of its next window.
  function automatic void move_pilot(int lane, int symbols);
    tx_phase[lane] += symbols - frame_of(frame_of(tx_phase[lane] - tx_offset) - sequence_offset[lane]);
  endfunction

  // offsets for subcarriers 6 and 7
  function automatic void write_offsets(int even, int odd);
    config_new();
    config_write(6, REG_STATIC_OFFSET, even);
    config_write(7, REG_STATIC_OFFSET, odd);
    config_push();
  endfunction

  // thresholds a third of the weakest pilot's peaks, for runs with pilots of several levels
  function automatic void write_fitting_thresholds(logic [7:0] mask, int sequence_word);
    int acquire;
    int track;
    acquire = 1 << 30;
    track = 1 << 30;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        if (full_peak(lane, ACQ_LENGTH) / 3 < acquire)
          acquire = full_peak(lane, ACQ_LENGTH) / 3;
        if (full_peak(lane, TRACK_LENGTH) / 3 < track)
          track = full_peak(lane, TRACK_LENGTH) / 3;
      end
    write_shared(REG_ACQ_THRESHOLD, acquire);
    write_shared(REG_TRK_THRESHOLD, track);
    write_shared(REG_SEQUENCE, sequence_word);
  endfunction

  function automatic void write_thresholds(int sequence_word);
    write_shared(REG_ACQ_THRESHOLD, 400);
    write_shared(REG_TRK_THRESHOLD, 600);
    write_shared(REG_SEQUENCE, sequence_word);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_queue();
    while (config_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_states(logic [7:0] mask, int state);
    bit done;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && sequence_state[lane] != state)
          done = 1'b0;
    end
    $display("cycle %0d: subcarriers %08b in %s", cycle, mask, state_name(state));
  endtask

  task automatic wait_updates(logic [7:0] mask, int count);
    bit done;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && track_updates[lane] < count)
          done = 1'b0;
    end
  endtask

  task automatic wait_transfers(int count);
    while (new_transfers < count)
      @(posedge clk);
  endtask

  // a status request whose reply must come back in its own slot
  task automatic read_status();
    int previous;
    previous = replies;
    request_status();
    wait_queue();
    wait_cycles(LATENCY + 2);
    if (replies != previous + 1)
      fail("the status request got no reply");
  endtask

  task automatic clk_reset(int length);
    rst_request = length;
    while (rst_request > 0 || rst_low_left > 0)
      @(posedge clk);
  endtask

  task automatic power_up();
    while (cycle < 30)
      @(posedge clk);
  endtask

  task automatic lock_lanes(logic [7:0] mask, int ahead);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = frame_of(tx_phase[lane] - tx_offset - ahead);
    write_lanes(REG_ACQ_START, mask);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = 1;
    write_lanes(REG_ENABLE, mask);
  endtask

  // runs

  // All subcarriers acquire and track with continuous sample beats, and the window after lock measures throughput.
  task automatic run_workload();
    cycle_limit = 23000;
    tx_noise = '{default: 1};
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b1;
      tx_phase[lane] = 700 + 3 * lane;
      tx_delay[lane] = 3 + 4 * lane;
      tx_drift[lane] = (lane % 2 == 1) ? 2 : 0;
    end
    power_up();
    traffic = 1'b1;
    write_thresholds(32'h31);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = 4 * lane;
    write_lanes(REG_DESKEW, 8'hff);
    lock_lanes(8'hff, 20);
    wait_states(8'hff, int'(ST_TRACK));
    wait_updates(8'hff, 1);
    wait_cycles(400);
    read_status();
    $display("cycle %0d: workload window opens", cycle);
    window_open = 1'b1;
    decision_check = 1'b1;
    transfer_interval_check = 1'b1;
    wait_updates(8'hff, 4);
    wait_cycles(400);
    window_open = 1'b0;
    $display("cycle %0d: workload window closes after %0d cycles", cycle, window_cycles);
    read_status();
  endtask

  // Pilots near the end of the search range, found from a few windows before them. Subcarrier 6 finds its pilot at
  // the last lags of its first window. The low acquisition threshold lets subcarrier 2 take the quarter peak of a
  // pilot one sample past its first window.
  task automatic run_acquire();
    int phase [LANES] = '{4032, 4095, 4064, 4070, 30, 2000, 4033, 4050};
    int ahead [LANES] = '{2 * ACQ_STEP + 20, ACQ_STEP + 7, ACQ_STEP, 3 * ACQ_STEP - 6, 126, 10, ACQ_STEP - 1, 2 * ACQ_STEP - 10};
    int delay [LANES] = '{8, 0, 0, 12, 4, 20, 0, 16};
    cycle_limit = 23000;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b1;
      tx_phase[lane] = phase[lane];
      tx_delay[lane] = delay[lane];
    end
    // Keep the quarter peak of subcarrier 2 clear of the reset threshold, so that the written one decides.
    tx_gain[2] = 56;
    power_up();
    traffic = 1'b1;
    write_shared(REG_ACQ_THRESHOLD, 100);
    write_shared(REG_TRK_THRESHOLD, 600);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = frame_of(phase[lane] - ahead[lane]);
    write_lanes(REG_ACQ_START, 8'hff);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = 1;
    write_lanes(REG_ENABLE, 8'hff);
    while (sequence_state[0] != int'(ST_TRACK) || sequence_state[3] != int'(ST_TRACK)) begin
      wait_cycles(997);
      idle_left = 1;
    end
    wait_states(8'hff, int'(ST_TRACK));
    wait_cycles(100);
    read_status();
  endtask

  // Pilots up to 30 symbols apart, and one subcarrier with none that must stay in ACQUIRE. Pilots are full scale
  // on subcarriers 0 to 3, with more than half a sample of delay so that they peak at odd lags, and weak on 4 to 6.
  // Deskew spans its range, and the edges where the phase words apply are ramps, so that every step is measured.
  task automatic run_skews();
    int skew [LANES] = '{0, 30, 7, 15, 22, 3, 28, 0};
    int deskew [LANES] = '{30, 0, 31, 5, 30, 0, 17, 30};
    cycle_limit = 19000;
    ramp_edges = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = (lane != 7);
      tx_phase[lane] = 1000 + skew[lane];
      tx_delay[lane] = (lane < 4) ? 36 + 3 * lane : 3 * lane;
      tx_gain[lane] = (lane < 4) ? 136 : 32;
      set_tx_seeds(lane, SEED_Y_RESET, SEED_X_RESET, 0);
    end
    power_up();
    traffic = 1'b1;
    write_fitting_thresholds(8'h7f, 32'h31);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = deskew[lane];
    write_lanes(REG_DESKEW, 8'hff);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = {6'd0, SEED_X_RESET, 6'd0, SEED_Y_RESET};
    write_lanes(REG_SEED, 8'hff);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = 980;
    write_lanes(REG_ACQ_START, 8'hff);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = 1;
    write_lanes(REG_ENABLE, 8'hff);
    while (sequence_state[1] != int'(ST_TRACK)) begin
      wait_cycles(1500);
      idle_left = 1;
    end
    wait_states(8'h7f, int'(ST_TRACK));
    wait_updates(8'h7f, 1);
    transfer_interval_check = 1'b1;
    wait_updates(8'h7f, 3);
    wait_cycles(350);
    if (sequence_state[7] != int'(ST_ACQUIRE))
      fail("subcarrier 7 carries no pilot and must stay in ACQUIRE");
    read_status();
    run_skews_moves();
  endtask

  // Windows move at the upper edge of their lags (subcarrier 4) and the lower edge (subcarrier 5), and subcarrier 3
  // is disabled in the cycle in which its hit is decided and then acquired again. The hits after each move, the hit
  // of the disabled subcarrier and the first hit after its entry into TRACK are all measured. Entries and exits
  // lengthen the periods of release 1.0, so the tuning interval is not held from here on.
  task automatic run_skews_moves();
    int updates [LANES];
    cycle_limit = cycle + 27000;
    transfer_interval_check = 1'b0;

    // move the pilots between windows
    while (!(window_armed[4] && window_armed[5]))
      @(posedge clk);
    $display("cycle %0d: pilots of subcarriers 4 and 5 move one sample past the upper and the lower edge of their lags", cycle);
    move_pilot(4, LAGS / 2);
    move_pilot(5, 0);
    for (int lane = 0; lane < LANES; lane++)
      updates[lane] = track_updates[lane];
    wait_updates(8'h10, updates[4] + 1);
    wait_updates(8'h20, updates[5] + 1);
    wait_cycles(350);

    // disable subcarrier 3 after its decision
    // Push the beat once the rising edge has advanced cycle, so that it goes out in that cycle and ENABLE falls in
    // t_e + 2 of the estimate.
    while (!window_outstanding[3])
      @(posedge clk);
    updates[3] = track_updates[3];
    while (cycle != window_estimate_cycle[3]) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
    $display("cycle %0d: subcarrier 3 is disabled with the configuration beat of its estimate cycle", cycle);
    config_new();
    config_write(3, REG_ENABLE, 0);
    config_push();
    wait_cycles(8);
    if (sequence_state[3] != int'(ST_IDLE) || track_updates[3] != updates[3] + 1)
      fail("subcarrier 3 must be IDLE, with the hit decided before ENABLE fell sent to the loop");
    wait_cycles(350);

    // acquire subcarrier 3 again
    lock_lanes(8'h08, 20);
    wait_states(8'h08, int'(ST_TRACK));
    updates[3] = track_updates[3];
    wait_updates(8'h08, updates[3] + 1);
    wait_cycles(350);
    read_status();
  endtask

  // Every pilot moves one sample past an end of its tracking lags, so each window re-centres at the edge and then hits.
  // New seeds on every subcarrier, weak pilots on four and full-scale ones on two, wraps both ways, pilots lost and
  // a disable in flight.
  task automatic run_edges();
    cycle_limit = 23000;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b1;
      tx_phase[lane] = 300 + 3 * lane;
      tx_delay[lane] = 2 * lane;
      tx_gain[lane] = (lane == 4 || lane == 5) ? 136 : ((lane == 2 || lane == 3) ? 64 : 32);
      set_tx_seeds(lane, SEED_Y_RESET, SEED_X_RESET, 0);
    end
    power_up();
    traffic = 1'b1;
    write_fitting_thresholds(8'hff, 32'h31);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = {6'd0, SEED_X_RESET, 6'd0, SEED_Y_RESET};
    write_lanes(REG_SEED, 8'hff);
    lock_lanes(8'hff, 20);
    wait_states(8'hff, int'(ST_TRACK));

    // pilots one sample past the last lag on even subcarriers and at lag 0 on odd ones
    for (int lane = 0; lane < LANES; lane++)
      move_pilot(lane, (lane % 2 == 0) ? LAGS / 2 : 0);

    // Subcarrier 6 tracks a pilot near the end of its lags, so its offsets allow for a large timing error.
    write_offsets(450, -300);
    wait_updates(8'hf0, 1);

    // offsets back the other way, and the pilots of subcarriers 0 to 3 move to the other end of their lags
    wait_cycles(100);
    write_offsets(-100, 200);
    for (int lane = 0; lane < 4; lane++)
      move_pilot(lane, (lane % 2 == 0) ? 0 : LAGS / 2);

    // subcarrier 5 is disabled while its next estimate is in flight
    while (!(window_outstanding[5] && cycle > window_last_cycle[5] + 100))
      @(posedge clk);
    config_new();
    config_write(5, REG_ENABLE, 0);
    config_push();
    while (window_outstanding[5])
      @(posedge clk);
    wait_cycles(20);
    config_new();
    config_write(5, REG_ENABLE, 1);
    config_push();

    // subcarriers 4, 6 and 7 lose their pilots and leave TRACK at the first miss
    wait_updates(8'hd0, 2);
    wait_cycles(100);
    if (track_updates[5] != 1 || sequence_state[5] != int'(ST_ACQUIRE))
      fail("subcarrier 5 must ignore the estimate that was in flight when it was disabled");
    tx_pilot[4] = 1'b0;
    tx_pilot[6] = 1'b0;
    tx_pilot[7] = 1'b0;
    write_shared(REG_SEQUENCE, 32'h11);
    wait_states(8'hd0, int'(ST_ACQUIRE));
    wait_updates(8'h0f, 2);
    wait_cycles(300);
    read_status();
  endtask

  // Configuration in mid-traffic: new seeds with a pilot made from them, offsets, gains, a tuning base and status requests.
  task automatic run_config();
    cycle_limit = 16000;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b1;
      tx_phase[lane] = 1500 + 5 * lane;
      tx_delay[lane] = 2 * lane;
    end
    tx_phase[6] = 1600;
    tx_phase[7] = 1700;
    set_tx_seeds(6, 10'h2d3, 10'h1b8, 0);
    power_up();
    traffic = 1'b1;
    write_thresholds(32'h31);
    lock_lanes(8'h7f, 25);

    // subcarrier 6 holds the reset seeds, so it cannot find its pilot
    wait_states(8'h3f, int'(ST_CONFIRM));
    while (!(window_armed[6] && !window_outstanding[6] && !window_capturing[6]))
      @(posedge clk);
    read_status();
    config_new();
    config_write(6, REG_ENABLE, 0);
    for (int lane = 0; lane < 6; lane++)
      config_write(lane, REG_STATIC_OFFSET, (lane % 2 == 0) ? 300 : -300);
    config_push();
    config_new();
    config_write(6, REG_SEED, {6'd0, 10'h1b8, 6'd0, 10'h2d3});
    config_write(7, REG_ACQ_START, tx_phase[7] - 20);
    config_write(0, REG_LOOP_GAIN, 32'h313);
    config_push();
    config_new();
    config_write(6, REG_ACQ_START, tx_phase[6] - 30);
    config_write(1, 8'h10, 32'h777);
    config_write(2, 8'h55, 32'h1234);
    config_push();
    config_new();
    config_write(6, REG_ENABLE, 1);
    config_write(7, REG_ENABLE, 1);
    config_push();
    wait_queue();

    // status while subcarriers 6 and 7 search
    wait_states(8'h3f, int'(ST_TRACK));
    read_status();

    // The pilot of subcarrier 4 moves L/4 symbols later, one sample past the last lag of its next window.
    tx_phase[4] += LAGS / 4;

    // a new tuning base with a status request while the CONFIRM event of subcarrier 6 waits for a slot
    wait_states(8'h40, int'(ST_CONFIRM));
    wait_cycles(100);
    config_new();
    config_write(0, REG_TUNE_BASE, 32'h7f8000);
    config_beat[9] = 1'b1;
    config_push();

    // offsets that wrap each phase word back the other way
    wait_updates(8'h2f, 1);
    wait_cycles(100);
    for (int lane = 0; lane < 6; lane++)
      lane_value[lane] = (lane % 2 == 0) ? -200 : 200;
    write_lanes(REG_STATIC_OFFSET, 8'h3f);

    // subcarrier 5 loses its pilot and leaves TRACK at its first miss, and beats with the write bit low change nothing
    tx_pilot[5] = 1'b0;
    write_shared(REG_SEQUENCE, 32'h11);
    config_new();
    config_beat[7:0] = REG_SEQUENCE;
    config_beat[63:32] = 32'h33;
    for (int lane = 1; lane < LANES; lane++)
      config_beat[64 * lane +: 8] = REG_ENABLE;
    config_push();
    wait_states(8'hc0, int'(ST_TRACK));
    wait_updates(8'hc0, 1);
    wait_cycles(300);
    if (sequence_state[5] != int'(ST_ACQUIRE) || sequence_state[4] != int'(ST_TRACK) || track_updates[4] != 1)
      fail("subcarrier 5 must be back in ACQUIRE, and subcarrier 4 in TRACK after one hit on its moved pilot");
    read_status();
  endtask

  // Deskew 0 and 30 on unlocked subcarriers, with continuous beats, then with configuration beats and idle cycles in flight.
  task automatic run_deskew();
    cycle_limit = 2400;
    for (int lane = 0; lane < LANES; lane++)
      tx_delay[lane] = 5 * lane;
    tx_noise = '{default: 2};
    power_up();
    traffic = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = (lane % 2 == 0) ? 0 : ((lane == 7) ? 31 : 30);
    write_lanes(REG_DESKEW, 8'hff);
    wait_cycles(400);
    read_status();
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = (lane % 2 == 0) ? 30 : 0;
    write_lanes(REG_DESKEW, 8'hff);
    wait_cycles(300);
    $display("cycle %0d: configuration beats and idle cycles in flight", cycle);
    for (int round = 0; round < 40; round++) begin
      config_new();
      config_write(round % LANES, REG_STATIC_OFFSET, round);
      config_write((round + 3) % LANES, 8'h20 + round, 32'hffff);
      config_push();
      if (round % 5 == 0)
        request_status();
      wait_cycles(7);
      idle_left = round % 3;
      wait_cycles(9);
    end
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = (lane < 4) ? 30 : 0;
    write_lanes(REG_DESKEW, 8'hff);
    wait_cycles(200);
    read_status();
  endtask

  // A clk reset that starts two cycles after the model launches a transfer, before the refclk side can take it. The
  // launched request and word must survive the reset and reach the port. Run it with tune_ack held low.
  task automatic reset_after_launch();
    logic [23:0] launched;
    int launch_ref_cycle;

    // find the launch
    while (model.clk_request)
      @(negedge clk);
    while (!model.clk_request)
      @(negedge clk);
    launched = model.word_register;
    launch_ref_cycle = ref_cycle;
    $display("cycle %0d: transfer of word %06h launched inside the bank (tune_req %b)", cycle, launched, dut_tune_req);

    // reset in launch cycle + 2
    @(posedge clk);
    clk_reset(3);

    // The reset's expectations keep a raised request only when no hit has arrived since its period ended, but a period
    // can end before the other subcarriers' hits. Count the launched update once those expectations are set.
    wait_cycles(4);
    hits_since_transfer = 1;

    // check the port
    while (ref_cycle < launch_ref_cycle + 4)
      @(posedge clk);
    if (!dut_tune_req || dut_tune_word != launched)
      fail($sformatf("tune_req %b, tune_word %06h four refclk cycles after a transfer launched with word %06h met a clk reset",
                     dut_tune_req, dut_tune_word, launched));
  endtask

  // A clk reset in each phase of one tuning transfer, each followed by an access.
  task automatic run_reset_clk();
    cycle_limit = 11000;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b1;
      tx_phase[lane] = 100 + 2 * lane;
      tx_delay[lane] = 4 * lane;
    end
    power_up();
    traffic = 1'b1;
    write_thresholds(32'h31);
    lock_lanes(8'hff, 20);
    ack_hold = 1'b1;
    release_hold = 1'b1;

    // request raised inside, not yet at the port
    reset_after_launch();
    wait_transfers(1);

    // request high, acknowledge low
    wait_cycles(10);
    write_thresholds(32'h31);
    lock_lanes(8'hff, 20);
    clk_reset(6);
    wait_queue();
    wait_cycles(60);
    if (!dut_tune_req)
      fail("tune_req fell after a clk reset while its transfer was outstanding");

    // request and acknowledge high
    ack_delay = 0;
    ack_hold = 1'b0;
    while (ack_rises == 0)
      @(posedge clk);
    clk_reset(3);
    wait_cycles(40);

    // request low, acknowledge high
    while (req_falls == 0)
      @(posedge clk);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      lane_value[lane] = 30;
    write_lanes(REG_DESKEW, 8'hff);
    clk_reset(4);
    wait_queue();
    wait_cycles(60);

    // both low, acknowledge returning
    release_delay = 0;
    release_hold = 1'b0;
    while (ack_falls == 0)
      @(posedge clk);
    clk_reset(3);
    wait_cycles(100);
    if (dut_tune_req)
      fail("a tuning request follows the clk resets with no tracking update");
    write_thresholds(32'h31);
    lock_lanes(8'hff, 20);
    wait_cycles(400);
    read_status();
  endtask

  // Pilots of a new level, carrier phase and pulse in every window, with status read every 1,000 cycles, so that the
  // peak field and the phase words show the squares and the fraction of each estimate. Every window starts on the
  // beat after a free cycle. A mask in +lanes enables fewer
  // subcarriers, so that each error weighs more in the mean error and every step of a fraction is likelier to reach
  // the tuning word. The run on subcarriers 0 and 1 alone goes on to the corners of the peak search.
  task automatic run_fit();
    logic [7:0] mask;
    mask = 8'hff;
    void'($value$plusargs("lanes=%h", mask));
    cycle_limit = 22000;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b1;
      tx_phase[lane] = 60 + 3 * lane;
      pilot_variant[lane] = 0;
      vary_pilot(lane);
    end
    vary_windows = 1'b1;
    status_interval = 1000;
    gap_before_windows = 1'b1;
    power_up();
    traffic = 1'b1;
    write_shared(REG_ACQ_THRESHOLD, 0);
    write_shared(REG_TRK_THRESHOLD, 0);
    write_shared(REG_SEQUENCE, 32'h31);
    lock_lanes(mask, 20);
    wait_states(mask, int'(ST_TRACK));
    wait_updates(mask, 4);
    wait_cycles(200);
    read_status();
    if (mask == 8'h03)
      run_fit_corners();
  endtask

  // Corners of the peak search, after a run on subcarriers 0 and 1. Subcarrier 0 sends a full-scale held pulse, whose
  // odd-lag sums reach bit 10 of their magnitude. Subcarrier 1 falls silent in TRACK, so that every lag sums to zero,
  // and then searches again from an offset with bit 3 clear. Subcarriers 3, 5 and 7 start on the weakest pilots, with
  // a little noise so that the neighbours of each peak change from window to window.
  task automatic run_fit_corners();
    logic [7:0] faint;
    int faint_delay [LANES] = '{0, 0, 0, 8, 0, 20, 0, 44};
    int start;
    faint = 8'ha8;
    cycle_limit = cycle + 24000;

    // fix the pilots of the next windows
    $display("cycle %0d: subcarrier 0 at full scale, subcarrier 1 silent, subcarriers 3, 5 and 7 weak", cycle);
    pilot_fixed[0] = 1'b1;
    tx_hold[0] = 1'b1;
    tx_delay[0] = 63;
    tx_gain[0] = 135;
    tx_cosine[0] = 64;
    tx_sine[0] = 0;
    pilot_fixed[1] = 1'b1;
    tx_silent[1] = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      if (faint[lane]) begin
        pilot_fixed[lane] = 1'b1;
        tx_hold[lane] = 1'b0;
        tx_delay[lane] = faint_delay[lane];
        tx_gain[lane] = 2;
        tx_noise[lane] = 1;
        tx_cosine[lane] = 64;
        tx_sine[lane] = 0;
      end
    lock_lanes(faint, 20);

    // search again on subcarrier 1 after its silent window
    while (!window_outstanding[1])
      @(posedge clk);
    while (window_outstanding[1])
      @(posedge clk);
    if (sequence_state[1] != int'(ST_TRACK))
      fail("subcarrier 1 must stay in TRACK after one silent window");
    // Keep the configuration beats off the phase words of this estimate, as their free cycles would add to the
    // measured phase update.
    wait_cycles(20);
    start = frame_of(tx_phase[1] - tx_offset - 20) & ~12'h8;
    $display("cycle %0d: subcarrier 1 searches again from window offset %0d", cycle, start);
    config_new();
    config_write(1, REG_ENABLE, 0);
    config_push();
    config_new();
    config_write(1, REG_ACQ_START, start);
    config_push();
    config_new();
    config_write(1, REG_ENABLE, 1);
    config_push();

    // track the weak pilots
    wait_states(faint, int'(ST_TRACK));
    wait_updates(faint, 3);
    wait_cycles(200);
    if (sequence_state[1] == int'(ST_TRACK))
      fail("silent subcarrier 1 must not reach TRACK");
    read_status();
  endtask

  // A refclk reset in each of the four handshake phases over three transfers.
  task automatic run_reset_ref();
    int transfers;
    cycle_limit = 22000;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_pilot[lane] = 1'b1;
      tx_phase[lane] = 100 + 2 * lane;
      tx_delay[lane] = 4 * lane;
    end
    power_up();
    traffic = 1'b1;
    write_thresholds(32'h31);
    lock_lanes(8'hff, 20);

    // request high, acknowledge low, then the word again with a reset as it is acknowledged
    ack_hold = 1'b1;
    wait_transfers(1);
    repeat (3) @(posedge refclk);
    ref_request = 3;
    while (ref_request > 0 || ref_low_left > 0)
      @(posedge clk);
    ack_delay = 0;
    ref_reset_on_ack = 3;
    release_hold = 1'b1;
    release_after_reset = 1'b1;
    ack_hold = 1'b0;
    while (ack_rises == 0 || release_after_reset)
      @(posedge clk);
    ack_delay = 3;
    release_delay = 2;
    transfers = new_transfers;

    // request low, acknowledge high
    release_hold = 1'b1;
    wait_transfers(transfers + 1);
    while (dut_tune_req)
      @(posedge clk);
    repeat (2) @(posedge refclk);
    release_after_reset = 1'b1;
    ref_request = 3;
    while (release_after_reset)
      @(posedge clk);

    // both low, acknowledge returning
    ref_reset_on_release = 3;
    wait_transfers(transfers + 2);
    while (ref_reset_on_release > 0 || ref_low_left > 0)
      @(posedge clk);

    // Both resets together clear an outstanding transfer, so the word is not sent again.
    ack_hold = 1'b1;
    wait_transfers(transfers + 3);
    repeat (2) @(posedge refclk);
    ref_request = 5;
    repeat (2) @(posedge refclk);
    write_thresholds(32'h31);
    clk_reset(20);
    while (ref_low_left > 0)
      @(posedge clk);
    ack_hold = 1'b0;
    wait_cycles(300);
    if (dut_tune_req)
      fail("tune_req is high after both resets cleared the transfer");
    read_status();
  endtask

  // run selection and verdict
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", stimulus_seed));
    $display("trb_tb: run %s, clk period %0.4f ns, seed %0d", test_name, period_ns, stimulus_seed);
    case (test_name)
      "workload": run_workload();
      "acquire": run_acquire();
      "skews": run_skews();
      "config": run_config();
      "edges": run_edges();
      "deskew": run_deskew();
      "reset_clk": run_reset_clk();
      "reset_ref": run_reset_ref();
      "fit": run_fit();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    report();
  end

  function automatic void report();
    real lowest_rate;
    int total;
    int errors;
    $display("trb_tb: %0d cycles, %0d status packets (%0d replies), %0d tuning transfers, %0d sent again, %0d phase changes, %0d updates with no change",
             cycle, packets, replies, new_transfers, resends, phase_changes, unchanged_updates);
    if (gap_latency_max >= 0)
      $display("trb_tb: longest latency with free cycles in flight %0d cycles beyond the deskew (%0d free cycles)", gap_latency_max, gap_cycles_max);
    if (transfer_interval_check)
      $display("trb_tb: tuning transfers lie within %0d sample beats of one pilot period apart", transfer_gap_max);
    if (decision_check) begin
      total = 0;
      errors = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        total += decision_total[lane];
        errors += decision_errors[lane];
        if (decision_errors[lane] * 100 > decision_total[lane])
          fail($sformatf("lane %0d: %0d of %0d symbol decisions differ from the symbols sent", lane, decision_errors[lane], decision_total[lane]));
      end
      $display("trb_tb: %0d of %0d symbol decisions at the centre differ from the symbols sent", errors, total);
    end
    if (window_cycles > 0) begin
      lowest_rate = 2.0;
      for (int lane = 0; lane < LANES; lane++)
        if (real'(stream_count[lane]) / real'(window_cycles) < lowest_rate)
          lowest_rate = real'(stream_count[lane]) / real'(window_cycles);
      $display("FIGURE stream_symbols_per_cycle %0.6f", lowest_rate);
    end
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (update_interval_max >= 0)
      $display("FIGURE update_interval_symbols %0d", update_interval_max);
    if (phase_update_max >= 0)
      $display("FIGURE phase_update_cycles %0d", phase_update_max);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endfunction

endmodule
