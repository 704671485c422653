// Top level properties at the partition ports

module top_props (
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

  // Check subcarrier 0 of every partition
  for (genvar part = 0; part < 4; part++) begin : g_part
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
  end

endmodule
