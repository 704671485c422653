# Clock tree

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/$::env(BLOCK)/route.tcl

# Read the placement at the slow and fast corners
read_db $build_dir/3_place.odb
read_corner_views {SS FF} $macros
mark_dont_use
read_sdc $sdc_func
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Take the clock pins of the memories and hardened blocks off the net. The tree
# builder would otherwise put them on a macro tree of their own, with the
# memories clocked well ahead of the registers. The memories go back on the
# register tree's leaves, and the level's clock.tcl hangs the blocks.
set detached [detach_clock_pins $macros]
set held [detach_clock_pins $blackboxes]

# Build the tree. Dummy loads are left out, as the builder found no layout for
# the SLVT inverter that it picked for them (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
attach_memory_clocks $detached
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/$::env(BLOCK)/clock.tcl
detailed_placement

# Read the constraints again, so that the port budgets count from the mean
# clock arrival at the registers of the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree

# Repair setup in functional mode
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement

# Repair hold at both corners with scan_en free, so that shift paths are
# repaired too. The margin covers the drop from the block alone to flat timing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $sdc_func $hold_margin -placement
detailed_placement
check_placement -verbose

global_connect
check_supplies

# Report functional timing
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
count_instances cts
report_stage 4_cts
report_clock_summary $build_dir/reports/4_cts

write_db $build_dir/4_cts.odb
