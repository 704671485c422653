# Global route

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $build_dir/4_cts.odb
read_corner_views {SS FF} $macros
mark_dont_use
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitic_estimates

# Route globally, keeping part of each layer for the detailed router. The
# router weighs wire resistance, which took the long fanout nets of the
# correlators to upper layers and halved the worst slack before repair.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50 -resistance_aware -verbose \
    -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage 5_1_grt_before_repair

# Repair slew and capacitance on the routed wires. Incremental routes run
# without the resistance-aware mode, whose 3D maze stage stopped the
# partition's hold repair with a heap underflow (GRT-0183) on a signal net.
# scan_en is freed for the repair, which leaves a net held constant alone:
# the partition's slew misses after extraction were its scan-enable nets (P9).
if {![info exists slew_margin]} {
    set slew_margin 10
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_design.rpt

# Repair setup with scan_en low, then hold at both corners with it free
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $sdc_func $hold_margin -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt
check_placement -verbose

global_connect
check_supplies

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
count_instances grt
report_stage 5_1_grt
report_clock_summary $build_dir/reports/5_1_grt

write_db $build_dir/5_1_grt.odb
