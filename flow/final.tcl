# Final database, netlist and parasitics

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/extract.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $build_dir/5_3_eco.odb
global_connect
check_supplies

# Cut the partition's supply pins to where the top's via stacks land
if {$design eq "trb_part"} {
    source flow/lib/outline.tcl
    set die [[ord::get_db_block] getDieArea]
    cut_supply_pins [supply_landings [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
        [top_setting channel_max]]
}

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extract one RC corner, which every timing corner uses
extract_rc $build_dir/6_final.spef

# Report timing at each corner with the extracted parasitics
foreach corner {SS TT FF} {
    if {$corner eq "SS"} {
        read_corner_views {SS TT FF} $macros
        mark_dont_use
        set ::clock_tree_built 1
        read_sdc $sdc_func
        set_propagated_clock [all_clocks]
    }
    read_spef -corner $corner $build_dir/6_final.spef
}
count_instances final
report_stage 6_final
report_clock_summary $build_dir/reports/6_final
