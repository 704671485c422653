# Partition functional mode

source /opt/signoff/sdc.tcl

# Port budgets, the same on every port but clk
set input_delay_max 550
set input_delay_min 20
set output_delay_max 550
set output_delay_min 20
set port_driver BUFx4_ASAP7_75t_L
set port_load 5

# clk
set clk_period 941.2
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The pilot SRAM has only a typical view, so it takes twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Hold scan_en low so that functional paths alone are timed. The flow releases
# it to repair the shift paths, and shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Ports on clk
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $input_delay_max $data_inputs
set_input_delay {*}$outside -min $input_delay_min $data_inputs
set_output_delay {*}$outside -max $output_delay_max [all_outputs]
set_output_delay {*}$outside -min $output_delay_min [all_outputs]
