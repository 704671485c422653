# Top level functional mode

source /opt/signoff/sdc.tcl

set port_driver BUFx4_ASAP7_75t_L
set port_load 10

# clk
set clk_period 941.2
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# refclk, asynchronous to clk
set refclk_period 6400
create_clock -name refclk -period $refclk_period [get_ports refclk]
set_clock_uncertainty -setup 28 [get_clocks refclk]
set_clock_uncertainty -hold 8 [get_clocks refclk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The deskew register file has only a typical view, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Hold scan_en low so that functional paths alone are timed. The flow releases
# it to repair the shift paths, and shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Sample input and symbol output on clk
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 376 [get_ports {s_axis_*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {s_axis_*}]
set_output_delay {*}$clk_outside -max 424 [get_ports {m_axis_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {m_axis_*}]

# Scan ports held to the sample budgets. Chain 19 is the refclk chain, and
# every other chain is on clk.
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max 376 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 424 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# Tuning port and the refclk scan chain on refclk
set refclk_outside [at_mean_arrival refclk]
set_input_delay {*}$refclk_outside -max 3200 [get_ports {tune_ack scan_in[19]}]
set_input_delay {*}$refclk_outside -min 0 [get_ports {tune_ack scan_in[19]}]
set_output_delay {*}$refclk_outside -max 3200 [get_ports {tune_word* tune_req scan_out[19]}]
set_output_delay {*}$refclk_outside -min 0 [get_ports {tune_word* tune_req scan_out[19]}]

# Resets, each given its own clock's sample budget
set_input_delay {*}$clk_outside -max 376 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$refclk_outside -max 376 [get_ports ref_rst_n]
set_input_delay {*}$refclk_outside -min 0 [get_ports ref_rst_n]

# rst_n and ref_rst_n are asynchronous and enter only the first stage of their
# trb_sync synchronizers. Bound them to one clk period and drop their hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# clk and refclk meet only in the tuning handshake, where request and acknowledge
# pass through trb_sync and the held word is sampled after its request. Bound each
# direction to one clk period, which keeps the word settled before it is sampled,
# and drop the hold checks that an asynchronous pair cannot meet.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks refclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks refclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks refclk]
set_false_path -hold -from [get_clocks refclk] -to [get_clocks clk]
