// Partition reset testbench

module trb_part_tb;

  import trb_pkg::*;
  import trb_tb_pkg::*;

  localparam int SUBCARRIERS = 2;
  localparam int LATENCY = 6;
  localparam int CYCLE_LIMIT = 200;
  // Idle cycles carry nonzero data, so a beat taken without s_tvalid shows at the output.
  localparam logic [127:0] IDLE_DATA = {4{32'h5a3c_96e1}};
  localparam logic [2*PHASE_W-1:0] IDLE_WORD = 16'h213f;

  // take run options
  string test_name = "reset";
  real period_ns = 0.9412;

  // drive the clock
  logic clk = 1'b0;
  int cycle = -1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle++;

  // declare inputs
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [127:0] s_tdata = IDLE_DATA;
  logic s_tvalid = 1'b0;
  logic s_tuser = 1'b0;
  logic [1:0] ph_load = '0;
  logic [2*PHASE_W-1:0] ph_word = IDLE_WORD;
  logic [1:0] ctl_capture = '0;
  logic [1:0] ctl_pass = '0;
  logic [2*LAG_W-1:0] ctl_lag_base = '0;
  logic [2*LENGTH_W-1:0] ctl_length = '0;
  logic [1:0] ctl_last = '0;

  // declare outputs
  logic [3:0] dut_scan_out;
  logic [63:0] dut_tdata;
  logic dut_tvalid;
  logic [1:0] dut_est_valid;
  logic [2*LAG_W-1:0] dut_est_lag;
  logic [2*FRAC_W-1:0] dut_est_frac;
  logic [2*PEAK_W-1:0] dut_est_peak;
  logic [1:0] dut_est_edge;

  trb_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out),
    .s_tdata(s_tdata),
    .s_tvalid(s_tvalid),
    .s_tuser(s_tuser),
    .m_tdata(dut_tdata),
    .m_tvalid(dut_tvalid),
    .est_valid(dut_est_valid),
    .est_lag(dut_est_lag),
    .est_frac(dut_est_frac),
    .est_peak(dut_est_peak),
    .est_edge(dut_est_edge),
    .ph_load(ph_load),
    .ph_word(ph_word),
    .ctl_capture(ctl_capture),
    .ctl_pass(ctl_pass),
    .ctl_lag_base(ctl_lag_base),
    .ctl_length(ctl_length),
    .ctl_last(ctl_last)
  );

  // stop on the first error
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("cycle %0d: error: %s", cycle, message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
    $finish;
  endfunction

  // stop a stuck run
  always @(negedge clk)
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: the %s run is still going after %0d cycles", test_name, CYCLE_LIMIT));

  // track samples since the reset
  logic [127:0] sent [$];
  int phase [SUBCARRIERS] = '{int'(PHASE_RESET), int'(PHASE_RESET)};
  int salt = 0;
  string reset_name = "";

  // schedule output beats by cycle
  logic [63:0] due_data [int];
  string due_name [int];
  int due_phase [int];
  bit due_cleared [int];
  bit due_in_flight [int];
  int judge_from = CYCLE_LIMIT;
  int checked = 0;
  int checked_cleared = 0;

  // The bytes are never zero, so any sample that survives a reset shows at the output.
  function automatic logic [7:0] sample_byte(int beat, int field);
    int value;
    value = (beat * 53 + field * 29 + salt * 71 + 17) % 255 - 127;
    if (value == 0)
      value = 19;
    return 8'(value);
  endfunction

  // read sample j, zero before the reset
  function automatic int sample(int subcarrier, int polarization, int part, int index);
    logic [63:0] lane;
    if (index < 0)
      return 0;
    lane = sent[index / 2][64 * subcarrier +: 64];
    return int'($signed(lane[32 * polarization + 16 * (index % 2) + 8 * part +: 8]));
  endfunction

  // interpolate one symbol part
  function automatic logic [7:0] interpolate(int subcarrier, int polarization, int part, int beat);
    int delay;
    int fraction;
    int sum;
    delay = phase[subcarrier] >> 5;
    fraction = phase[subcarrier] & 31;
    sum = 64;
    for (int tap = 0; tap < 4; tap++)
      sum += coefficient(fraction, tap) * sample(subcarrier, polarization, part, 2 * beat - delay - 2 + tap);
    return 8'(saturate8(sum >>> 7));
  endfunction

  // find taps before the reset
  function automatic bit reads_cleared(int beat);
    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++)
      if (2 * beat - (phase[subcarrier] >> 5) - 2 < 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // drive an idle cycle
  function automatic void drive_idle();
    rst_n = 1'b1;
    s_tvalid = 1'b0;
    s_tdata = IDLE_DATA;
    ph_load = '0;
    ph_word = IDLE_WORD;
  endfunction

  // drive a sample beat
  function automatic void drive_beat();
    logic [127:0] data;
    logic [63:0] symbols;
    int beat;
    beat = sent.size();
    for (int field = 0; field < 16; field++)
      data[8 * field +: 8] = sample_byte(beat, field);
    s_tvalid = 1'b1;
    s_tdata = data;
    sent.push_back(data);

    // expect the symbols of both subcarriers
    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++)
      for (int polarization = 0; polarization < 2; polarization++)
        for (int part = 0; part < 2; part++)
          symbols[32 * subcarrier + 16 * polarization + 8 * part +: 8] = interpolate(subcarrier, polarization, part, beat);
    due_data[cycle + LATENCY] = symbols;
    due_name[cycle + LATENCY] = $sformatf("beat %0d after the %s", beat, reset_name);
    due_phase[cycle + LATENCY] = phase[0] | (phase[1] << 8);
    due_cleared[cycle + LATENCY] = reads_cleared(beat);
    due_in_flight[cycle + LATENCY] = 1'b0;
  endfunction

  // The word applies from the next cycle, so a beat in the same cycle keeps the old one.
  function automatic void drive_phase(logic [1:0] load, logic [PHASE_W-1:0] word0, logic [PHASE_W-1:0] word1);
    ph_load = load;
    ph_word = {word1, word0};
    if (load[0])
      phase[0] = int'(word0);
    if (load[1])
      phase[1] = int'(word1);
    $display("cycle %0d: ph_load %b, ph_word %02h %02h", cycle, load, word1, word0);
  endfunction

  // The partition registers rst_n, so the outputs of the reset cycle and the next still stand. Beats due later may
  // be dropped, and their outputs are not judged.
  function automatic void drive_reset();
    rst_n = 1'b0;
    s_tvalid = 1'b0;
    sent.delete();
    phase = '{int'(PHASE_RESET), int'(PHASE_RESET)};
    foreach (due_data[due])
      if (due >= cycle + 2)
        due_in_flight[due] = 1'b1;
  endfunction

  // check this cycle's outputs
  function automatic void check_outputs();
    logic [63:0] symbols;
    string name;
    string note;
    if (cycle < judge_from)
      return;
    if (dut_est_valid !== 2'b00)
      fail($sformatf("est_valid %b with no pass started", dut_est_valid));
    if (due_in_flight.exists(cycle) && due_in_flight[cycle]) begin
      $display("cycle %0d: %s was in flight at the reset, m_tvalid %b not judged", cycle, due_name[cycle], dut_tvalid);
      return;
    end
    if (!due_data.exists(cycle)) begin
      if (dut_tvalid !== 1'b0)
        fail($sformatf("m_tvalid %b with no beat due", dut_tvalid));
      return;
    end
    if (dut_tvalid !== 1'b1)
      fail($sformatf("m_tvalid %b where %s is due", dut_tvalid, due_name[cycle]));

    // compare each symbol
    symbols = due_data[cycle];
    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++)
      for (int polarization = 0; polarization < 2; polarization++) begin
        name = $sformatf("subcarrier %0d %s", subcarrier, polarization == 0 ? "X" : "Y");
        if (dut_tdata[32 * subcarrier + 16 * polarization +: 16] !== symbols[32 * subcarrier + 16 * polarization +: 16])
          fail($sformatf("%s: %s symbol %04h, expected %04h (phase word %02h)", due_name[cycle], name,
                         dut_tdata[32 * subcarrier + 16 * polarization +: 16],
                         symbols[32 * subcarrier + 16 * polarization +: 16],
                         (due_phase[cycle] >> (8 * subcarrier)) & 255));
      end
    // report the beat
    checked++;
    note = "";
    if (due_cleared[cycle]) begin
      checked_cleared++;
      note = ", reads cleared history";
    end
    $display("cycle %0d: %s, subcarrier 0 X %04h Y %04h, subcarrier 1 X %04h Y %04h%s", cycle, due_name[cycle],
             dut_tdata[15:0], dut_tdata[31:16], dut_tdata[47:32], dut_tdata[63:48], note);
  endfunction

  // advance to the next falling edge
  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
    drive_idle();
  endtask

  // reset, phase load and beats
  task automatic run_reset();
    int planned;

    // reset at power-up
    for (int count = 0; count < 4; count++) begin
      next_cycle();
      drive_reset();
      if (count == 0)
        $display("cycle %0d: rst_n low for 4 cycles", cycle);
    end
    repeat (6)
      next_cycle();
    judge_from = cycle;

    // send beats on the reset word
    salt = 1;
    reset_name = "power-up reset";
    $display("cycle %0d: 10 sample beats at phase word %02h", cycle + 1, PHASE_RESET);
    for (int count = 0; count < 10; count++) begin
      next_cycle();
      drive_beat();
    end

    // reset for one cycle mid-traffic
    next_cycle();
    drive_reset();
    $display("cycle %0d: rst_n low for 1 cycle in mid-traffic", cycle);

    // load 0xE0 right after it
    salt = 2;
    reset_name = "one-cycle reset";
    next_cycle();
    drive_phase(2'b01, 8'he0, 8'h3f);

    // send beats, then load fractions
    for (int count = 0; count < 8; count++) begin
      next_cycle();
      drive_beat();
      if (count == 3)
        drive_phase(2'b11, 8'hf5, 8'h6b);
    end

    // drain and count
    repeat (LATENCY + 2)
      next_cycle();
    planned = 0;
    foreach (due_in_flight[due])
      if (!due_in_flight[due])
        planned++;
    if (checked != planned)
      fail($sformatf("%0d symbol beats checked of %0d due", checked, planned));
    $display("trb_part_tb: %0d symbol beats checked, %0d of them read history cleared by a reset", checked, checked_cleared);
  endtask

  // select the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("trb_part_tb: run %s, clk period %0.4f ns", test_name, period_ns);
    case (test_name)
      "reset": run_reset();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
