# Routed ECO: slew, capacitance and hold repair with new buffers
#
# Global routing estimates some long nets well below their extracted slew
# (T8: 279 against 377 ps), so the routed database is repaired once more on its
# own extraction. New and resized cells are legalized with every other cell
# locked, and only the nets whose cells or pins changed are routed again
# (flow/lib/eco.tcl). The stage
# runs twice, since the new routes can push a neighbouring net over the limit
# (a probe of the top on P10's views: one pin at 338.7 ps after one round).

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

# Hold slack below which the repair inserts buffers, and the slack that it
# reaches, at the fast corner in ps. Smaller misses are left to the
# threshold-voltage swaps that follow (a level's route.tcl can raise the floor).
if {![info exists eco_hold_floor]} {
    set eco_hold_floor -2.0
}
set eco_hold_margin 4.0

read_db $::env(ECO_IN)
set corners {SS TT FF}
read_corner_views $corners $macros
mark_dont_use
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Count the misses on the extracted route
proc eco_misses {} {
    set hold {}
    foreach mode {func shift} {
        set ::clock_tree_built 1
        read_sdc [string map [list .func. .$mode.] $::sdc_func]
        set_propagated_clock [all_clocks]
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
        }
        lappend hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    }
    read_sdc $::sdc_func
    set_propagated_clock [all_clocks]
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [tcl::mathfunc::min {*}$hold]]
}
lassign [eco_misses] slews caps hold
puts [format "eco: extracted route has %d slew and %d capacitance misses, hold WNS %.1f ps" $slews $caps $hold]

if {$slews == 0 && $caps == 0 && $hold >= $eco_hold_floor} {
    puts "eco: nothing to repair with buffers"
    write_db $::env(ECO_OUT)
    exit
}

# Record the cells as routed and lock them (flow/lib/eco.tcl)
set snapshot [eco_begin]
set before [lindex $snapshot 0]

# Repair on the extracted parasitics of untouched nets. scan_en is freed,
# since the repair leaves a net held constant alone, and the scan enable's
# own nets were the partition's slew misses (P9).
unset_case_analysis [get_ports scan_en]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
repair_design -slew_margin 5 -cap_margin 5

# Size up the drivers that repair_design leaves over the slew limit. It reads
# slew from estimated parasitics, which took two extracted misses as met
# (T11: an INVx1 into u_part0/ph_load[0] at 337.6 ps).
set drive_steps {1 2 3 4 5 6 8 10 11 12 13 16 20 24}
foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)/(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name pin]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst findITerm $pin] isOutputSignal]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $master} continue
    if {![regexp {^(.*x)(\d+)(\D.*)$} $master -> head strength tail]} continue
    set stronger ""
    foreach step $drive_steps {
        if {$step < 3 * $strength} continue
        if {[[ord::get_db] findMaster $head$step$tail] ne "NULL"} {
            set stronger $head$step$tail
            break
        }
    }
    if {$stronger eq ""} {
        puts "eco: no stronger cell for $name ($master)"
        continue
    }
    puts "eco: $name $master -> $stronger for slew at $pin"
    $inst swapMaster [[ord::get_db] findMaster $stronger]
}
if {$hold < $eco_hold_floor} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
set_case_analysis 0 [get_ports scan_en]
eco_end $snapshot $::env(ECO_OUT)
