// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF = 0.4706;
  localparam real REFCLK_HALF = 3.2;
  localparam integer SYNC_STAGES = 2;
  localparam integer OVERLAP = 2;

  logic         clk;
  logic         refclk;
  logic         rst_n;
  logic         ref_rst_n;
  logic [511:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tuser;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tuser;
  logic [23:0]  tune_word;
  logic         tune_req;
  logic         tune_ack;
  logic [19:0]  scan_out;

  trb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .refclk        (refclk),
    .ref_rst_n     (ref_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .tune_word     (tune_word),
    .tune_req      (tune_req),
    .tune_ack      (tune_ack),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    refclk = 1'b0;
    forever #(REFCLK_HALF) refclk = ~refclk;
  end

  // Synthesizer, following tune_req two refclk cycles late
  logic [1:0] ack_delay;
  initial ack_delay = 2'b00;
  always @(posedge refclk)
    ack_delay <= {ack_delay[0], tune_req === 1'b1};
  assign tune_ack = ack_delay[1];

  // Checked outputs
  localparam integer SIGNALS = 9;
  integer unknown [0:SIGNALS-1];
  integer checked [0:SIGNALS-1];
  real first_seen [0:SIGNALS-1];

  function logic value_unknown(input integer index);
    case (index)
      0: value_unknown = (^m_axis_tvalid) === 1'bx;
      1: value_unknown = (^m_axis_tuser) === 1'bx;
      2: value_unknown = (^m_axis_tdata) === 1'bx;
      3: value_unknown = (^{dut.u_part0.m_tvalid, dut.u_part0.est_valid}) === 1'bx;
      4: value_unknown = (^{dut.u_part1.m_tvalid, dut.u_part1.est_valid}) === 1'bx;
      5: value_unknown = (^{dut.u_part2.m_tvalid, dut.u_part2.est_valid}) === 1'bx;
      6: value_unknown = (^{dut.u_part3.m_tvalid, dut.u_part3.est_valid}) === 1'bx;
      7: value_unknown = (^tune_req) === 1'bx;
      default: value_unknown = (^tune_word) === 1'bx;
    endcase
  endfunction

  function string signal_name(input integer index);
    case (index)
      0: signal_name = "m_axis_tvalid";
      1: signal_name = "m_axis_tuser";
      2: signal_name = "m_axis_tdata";
      3: signal_name = "u_part0 m_tvalid, est_valid";
      4: signal_name = "u_part1 m_tvalid, est_valid";
      5: signal_name = "u_part2 m_tvalid, est_valid";
      6: signal_name = "u_part3 m_tvalid, est_valid";
      7: signal_name = "tune_req";
      default: signal_name = "tune_word";
    endcase
  endfunction

  // Sample at the falling edge of each output's own clock
  logic checking;
  integer index;
  initial begin
    checking = 1'b0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      unknown[index] = 0;
      checked[index] = 0;
      first_seen[index] = -1.0;
    end
  end

  task automatic sample(input integer first, input integer last);
    integer signal;
    for (signal = first; signal <= last; signal = signal + 1) begin
      checked[signal] = checked[signal] + 1;
      if (value_unknown(signal)) begin
        unknown[signal] = unknown[signal] + 1;
        if (first_seen[signal] < 0.0)
          first_seen[signal] = $realtime;
      end
    end
  endtask

  integer symbol_beats = 0;
  integer status_packets = 0;
  always @(negedge clk)
    if (checking) begin
      sample(0, 6);
      symbol_beats = symbol_beats + (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b0);
      status_packets = status_packets + (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1);
    end

  always @(negedge refclk)
    if (checking)
      sample(7, 8);

  // Beats: a configuration beat in every lane, or samples that count up
  task automatic beat(input logic valid, input logic user, input logic [31:0] word, input logic [31:0] data);
    integer lane;
    s_axis_tvalid = valid;
    s_axis_tuser = user;
    for (lane = 0; lane < 8; lane = lane + 1)
      s_axis_tdata[64*lane +: 64] = {data, word};
  endtask

  // Reset, release and traffic
  integer cycles;
  integer cycle;
  integer failed;
  real release_time;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    beat(1'b0, 1'b0, 32'h0, 32'h0);

    // Assert both resets together from power-up. The bad-input runs leave
    // them high (+no_reset) or hold ref_rst_n unknown (+ref_unknown).
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      ref_rst_n = 1'b1;
      $display("reset_x: both resets left high");
    end
    if ($test$plusargs("ref_unknown")) begin
      ref_rst_n = 1'bx;
      $display("reset_x: ref_rst_n held unknown");
    end

    // Hold them through both synchronizers and the overlap that the
    // interface requires, counted on the slower refclk
    repeat (SYNC_STAGES + OVERLAP) @(posedge refclk);
    @(negedge clk);
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      if (!$test$plusargs("ref_unknown"))
        ref_rst_n = 1'b1;
    end
    release_time = $realtime;
    checking = 1'b1;
    $display("reset_x: checking %0d clk cycles from %0.3f ns", cycles, release_time);

    // Idle, enable every subcarrier, then samples with a free slot now and
    // then and one status request
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      if (cycle < 20)
        beat(1'b0, 1'b0, 32'h0, 32'h0);
      else if (cycle == 20)
        beat(1'b1, 1'b1, 32'h0000_0100, 32'h1);
      else if (cycle == 200)
        beat(1'b1, 1'b1, 32'h0000_0200, 32'h0);
      else if (cycle % 64 == 0)
        beat(1'b0, 1'b0, 32'h0, 32'h0);
      else
        beat(1'b1, 1'b0, {4{cycle[7:0]}}, {4{~cycle[7:0]}});
      if (cycle % 500 == 0) begin
        $display("reset_x: cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
      @(negedge clk);
    end

    // Report each signal
    checking = 1'b0;
    $display("reset_x: %0d symbol beats and %0d status packets seen", symbol_beats, status_packets);
    failed = 0;
    for (index = 0; index < SIGNALS; index = index + 1) begin
      failed = failed + (unknown[index] != 0);
      if (unknown[index] == 0)
        $display("reset_x: %-28s %5d cycles  defined", signal_name(index), checked[index]);
      else
        $display("reset_x: %-28s %5d cycles  %0d unknown, first %0.3f ns after release",
                 signal_name(index), checked[index], unknown[index], first_seen[index] - release_time);
    end
    if (failed == 0)
      $display("RESET X PASS: %0d signals defined", SIGNALS);
    else
      $display("RESET X FAIL: %0d of %0d signals unknown", failed, SIGNALS);
    $finish;
  end

endmodule
