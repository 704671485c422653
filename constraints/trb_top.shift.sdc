# Top level scan shift mode

source /opt/signoff/sdc.tcl

set port_driver BUFx4_ASAP7_75t_L
set port_load 10

# clk and refclk at the shift rate, still asynchronous to each other
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name refclk -period $shift_period [get_ports refclk]
set_clock_uncertainty -setup 28 [get_clocks {clk refclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk refclk}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The deskew register file has only a typical view, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Hold scan_en high, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Ports on clk, 30% of the shift period outside. Chain 19 is the refclk
# chain, and every other chain is on clk.
set port_budget [expr {0.3 * $shift_period}]
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {s_axis_* scan_en}]
set clk_outputs [get_ports {m_axis_*}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $port_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Tuning port and the refclk chain, 30% of the shift period outside
set refclk_outside [at_mean_arrival refclk]
set refclk_inputs [get_ports {tune_ack scan_in[19]}]
set refclk_outputs [get_ports {tune_word* tune_req scan_out[19]}]
set_input_delay {*}$refclk_outside -max $port_budget $refclk_inputs
set_input_delay {*}$refclk_outside -min 0 $refclk_inputs
set_output_delay {*}$refclk_outside -max $port_budget $refclk_outputs
set_output_delay {*}$refclk_outside -min 0 $refclk_outputs

# rst_n and ref_rst_n are asynchronous and enter only the first stage of their
# trb_sync synchronizers. Bound them to one clk period and drop their hold check.
set_max_delay -ignore_clock_latency 941.2 -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# No scan chain mixes clk and refclk, so the two meet only in the tuning
# handshake, through trb_sync or a word held under its request. Bound each
# direction to one functional clk period and drop the hold checks.
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks clk] -to [get_clocks refclk]
set_max_delay -ignore_clock_latency 941.2 -from [get_clocks refclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks refclk]
set_false_path -hold -from [get_clocks refclk] -to [get_clocks clk]
