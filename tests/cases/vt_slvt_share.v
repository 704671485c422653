// Counter netlist over the SLVT share

// Three of the nine logic cells are SLVT (33%). The tap and decap cells would
// bring the share to 20% if they were counted, so check_vt.tcl must fail here.
module trb_vt_case (clk, rst_n, enable, count);
  input clk;
  input rst_n;
  input enable;
  output [1:0] count;

  wire carry;
  wire sum0;
  wire sum1;
  wire next0;
  wire next1;
  wire count0_n;
  wire count1_n;

  AND2x2_ASAP7_75t_SL u_carry (.A(enable), .B(count[0]), .Y(carry));
  XOR2x2_ASAP7_75t_SL u_sum0 (.A(count[0]), .B(enable), .Y(sum0));
  XOR2x2_ASAP7_75t_SL u_sum1 (.A(count[1]), .B(carry), .Y(sum1));
  AND2x2_ASAP7_75t_R u_clear0 (.A(sum0), .B(rst_n), .Y(next0));
  AND2x2_ASAP7_75t_R u_clear1 (.A(sum1), .B(rst_n), .Y(next1));
  DFFHQNx1_ASAP7_75t_L \count_reg[0]  (.CLK(clk), .D(next0), .QN(count0_n));
  DFFHQNx1_ASAP7_75t_L \count_reg[1]  (.CLK(clk), .D(next1), .QN(count1_n));
  INVx1_ASAP7_75t_L u_out0 (.A(count0_n), .Y(count[0]));
  INVx1_ASAP7_75t_L u_out1 (.A(count1_n), .Y(count[1]));

  TAPCELL_ASAP7_75t_L PHY_TAP_0 ();
  TAPCELL_ASAP7_75t_L PHY_TAP_1 ();
  TAPCELL_ASAP7_75t_L PHY_TAP_2 ();
  TAPCELL_ASAP7_75t_L PHY_TAP_3 ();
  DECAPx2_ASAP7_75t_L DECAP_0 ();
  DECAPx2_ASAP7_75t_L DECAP_1 ();
endmodule
