# Detailed route

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $build_dir/5_1_grt.odb
if {![grt::have_routes]} {
    error "drt: $build_dir/5_1_grt.odb holds no global route"
}

# Fill the rows before routing, since decaps placed after it can break spacing to wires
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $build_dir/reports/5_2_antennas.rpt
if {![design_is_routed]} {
    error "drt: the design has unrouted nets"
}

write_db $build_dir/5_2_route.odb
