// Top level properties at the partition ports

module top_props
  import trb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser
);

  trb_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .refclk        (1'b0),
    .ref_rst_n     (1'b0),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tuser  (),
    .tune_word     (),
    .tune_req      (),
    .tune_ack      (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'b0),
    .scan_out      ()
  );

  // Check subcarrier 0 of the chosen partitions
  for (genvar part = `FIRST_PART; part <= `LAST_PART; part++) begin : g_part
    localparam int LANE = 2 * part;

`ifdef CLEAR_AFTER_RESET
    // Mark a partition reset that no capture has followed yet, power-up included
    logic reset_pending = 1'b1;

    always_ff @(posedge clk)
      if (u_top.ctl_capture[LANE])
        reset_pending <= 1'b0;
      else if (!u_top.part_reset_n)
        reset_pending <= 1'b1;

    // No pass starts between a reset and the next capture
    always_comb
      assert (!(u_top.ctl_pass[LANE] && reset_pending && !u_top.ctl_capture[LANE]));
`endif

`ifdef PASS_CONTROLS
    // Count the cycles of the pass that the partition reads
    logic [8:0] pass_age = '0;
    logic       last_before = 1'b0;

    always_ff @(posedge clk) begin
      if (u_top.ctl_pass[LANE])
        pass_age <= 9'd1;
      else if (pass_age != '0 && pass_age != 9'(WINDOW))
        pass_age <= pass_age + 9'd1;
      else
        pass_age <= '0;
      last_before <= u_top.ctl_last[LANE];
    end

    // Pass lengths of 8 or more that end by word 251, the last pass exactly
    // there, and a last-pass flag that changes only with a pass or while no
    // pass reads
    always_comb begin
      if (u_top.ctl_pass[LANE]) begin
        assert (u_top.ctl_length[LANE] >= 8'd8);
        assert ({1'b0, u_top.ctl_lag_base[LANE][LAG_W-1:1]} + {1'b0, u_top.ctl_length[LANE]} <= 9'(WINDOW - LAGS / 2));
        if (u_top.ctl_last[LANE])
          assert ({1'b0, u_top.ctl_lag_base[LANE][LAG_W-1:1]} + {1'b0, u_top.ctl_length[LANE]} == 9'(WINDOW - LAGS / 2));
      end
      assert (u_top.ctl_last[LANE] == last_before || u_top.ctl_pass[LANE] || pass_age == '0);
    end
`endif
  end

endmodule
