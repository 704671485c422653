# ECO 2 setup fixes on the routed edit (eco/eco2_fix.tcl)
# free CELL: the spare goes back to its group's tie, its output off its net
# wire CELL PIN=NET ...: a free spare takes the nets named, other pins stay tied
# move CELL PIN OLD NEW: a pin of any cell moves from one net to another

# The hit gates of subcarriers 6 and 7 stand 25 um below the spare row, and
# their early inputs are flop outputs. Their terms move to g07, nearer the
# gates, and each early input is taken from the buffer that the base already
# hangs on that flop (BUFx2, 228.8 and 139.3 ps of slack), whose output
# drives the wire in place of the flop's.
free spare_g05_oai21_0
free spare_g05_inv_3
wire spare_g07_inv_3 A=net6109 Y=eco2_hit_term_n_7
wire spare_g07_oai21_0 A1=eco2_first_seen_n_7 A2=_00782_ B=eco2_hit_term_n_7 Y=eco2_hit_term_7

free spare_g05_oai21_1
free spare_g05_inv_4
wire spare_g07_inv_4 A=net6121 Y=eco2_hit_term_n_6
wire spare_g07_oai21_1 A1=eco2_first_seen_n_6 A2=_01183_ B=eco2_hit_term_n_6 Y=eco2_hit_term_6

# The map tied hold9200's input low as a gate without a load, but the spare
# flop first_seen[3] takes its output (net9200) as scan input, so the chain
# of scan_in[17] stopped there. Its input goes back on wrap_count[1]'s QN.
move hold9200 A spare_g06_tie _01335_

# Synthesis gave bits 2 and 3 of the pair sum of subcarriers 4 and 5 the
# hit condition of subcarrier 5 in its positive form as well (AND3 _17898_,
# the complement of the hit gate _16955_ before the edit), which the map
# left ungated, so equiv found report_error_sum[28] and [29] different.
# place4782 takes the complement of the gated hit gate instead.
wire spare_g02_inv_3 A=_15129_ Y=eco2_hit_gate_n_5
move place4782 A _06258_ eco2_hit_gate_n_5

# Subcarrier 3's hit term read its early input through the base's INVx2
# _15961_ (34.3 fF) and a spare INV in g06, 22 um from the state flop, and
# report_error_sum[22] missed by 11.4 ps at SS on the routed edit. The INV
# only gave the flop's QN back, so the OAI21 takes QN from the BUFx2 that
# the base already hangs on it (net6149, 201.1 ps of slack), and the INV
# goes back to its tie.
free spare_g06_inv_3
move spare_g06_oai21_1 B eco2_hit_term_n_3 net6149

# The map gave g_lane[6].error[1]'s report an INV in g07, 49.9 um from the
# register, whose QN (_02875_, 44.3 ps of slack before the edit) also starts
# the pair sum of subcarriers 6 and 7: its load rose from 3.4 to 14.0 fF and
# report_error_sum[51] missed by 19.2 ps at SS (T16-e2h). The report takes
# an INV of g12 4.4 um from the register instead, and a BUFx4 of g10 drives
# the 104 um to the report flop.
free spare_g07_inv_8
wire spare_g12_inv_0 A=_02875_ Y=eco2_report_error_73
wire spare_g10_buf_1 A=eco2_report_error_73 Y=eco2_report_error_73_r
move u_acquisition.report_error[73]$_DFF_P_ D eco2_report_error_73 eco2_report_error_73_r

# report_error[7]'s OAI22 in g14 drove 51 um to the report flop, 342.9 ps
# at its D at SS (T16-e2h). The base's BUFx2 place4632, 7 um west of g14,
# which the map left without a load and tied, repeats it, and its output
# net (net4632, which fed report_error[49] in the base) takes report_error[7].
move place4632 A spare_g14_tie eco2_report_error_7
move u_acquisition.report_error[7]$_DFF_P_ D eco2_report_error_7 net4632

# reported[7]'s QN (_00782_, SDFHx1) drove the 23 um wire to the OAI21 of
# subcarrier 7's hit term in g07 beside its base loads, 15.7 fF and 145 ps,
# and report_error_sum[51] missed by 4.6 ps at SS (T16-e2i). A BUFx4 of
# g05, 4 um from the flop, drives that wire instead, so the QN keeps its
# short net and the OAI21 gets a sharp edge.
wire spare_g05_buf_0 A=_00782_ Y=eco2_reported_n_7
move spare_g07_oai21_0 A2 _00782_ eco2_reported_n_7
