# Placement

source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

# Read the floorplan and the slow corner
read_db $build_dir/2_floorplan.odb
read_timing_views SS $macros [block_libs SS]
mark_dont_use
read_sdc $sdc_func
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Release scan_en so that the shift paths are timed and repaired with the rest
unset_case_analysis [get_ports scan_en]

# Place globally for timing and routability
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# Stitch the scan chains by location
stitch_scan_chains $scan_chains

# Buffer ports and repair slew, capacitance and fanout. The margins leave room
# for legalization, which lengthened a few top-level nets past the slew limit.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20

# Legalize
# A repair buffer on a long top-level wire can land over a partition, beyond
# the legalizer's default reach of a free row, so a level may widen it
proc legalize {} {
    if {[info exists ::env(PLACE_MAX_DISPLACEMENT)]} {
        detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
    } else {
        detailed_placement
    }
}

legalize
optimize_mirroring

# Repair setup in functional mode, since the worst paths are long wires from
# the ports and across the channels that sizing and buffering can shorten.
# scan_en is held low here, because shift runs at 10 ns and its enable would
# otherwise swamp the repair with paths to every scan pin.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
legalize
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect
check_supplies

# Report functional timing at the slow corner
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
if {![check_setup -verbose]} {
    error "place: the constraints leave endpoints untimed, see check_setup above"
}
count_instances place
report_stage 3_place

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
