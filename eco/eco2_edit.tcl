# ECO 2 in metal on the top base

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Spare cells, pins to move and gates to tie (eco/eco2_map.py)
source $::env(ECO_MAP)

proc find_object {kind name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco2: no [string tolower $kind] $name in the database"
}

proc net_of {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return [odb::dbNet_create $block $name]
}

proc iterm_of {cell pin} {
    set iterm [[find_object Inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $cell has no pin $pin"
    }
    return $iterm
}

# Move a pin from the net it must be on to another
proc move_pin {cell pin old new} {
    set iterm [iterm_of $cell $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getId] != [[net_of $old] getId]} {
        error "eco2: $cell/$pin is not on $old"
    }

    # Lift the cell's dont_touch for the move alone
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [net_of $new]
    $inst setDoNotTouch $held
}

# Record the nets' pins and start incremental global routing
set snapshot [eco_snapshot]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Take each spare off its tie net and wire its new function
foreach net $eco2_nets {
    net_of $net
}
foreach {cell pins} $eco2_cells {
    set inst [find_object Inst $cell]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && ![string match spare_g*_tie [$old getName]]} {
            error "eco2: spare $cell/$pin is on [$old getName], not on its group's tie net"
        }
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [net_of $net]
    }
}
puts "eco2: [expr {[llength $eco2_cells] / 2}] spare cells wired"

foreach {cell pin old new} $eco2_moves {
    move_pin $cell $pin $old $new
}
puts "eco2: [expr {[llength $eco2_moves] / 4}] pins moved"

# Tie the inputs of the gates left without a load to a group's tie-low cell
foreach {cell pin old tie} $eco2_ties {
    set tie_net [[[find_object Inst $tie] findITerm L] getNet]
    move_pin $cell $pin $old [$tie_net getName]
    [find_object Inst $cell] setDoNotTouch 1
}
puts "eco2: [expr {[llength $eco2_ties] / 4}] inputs of unloaded gates tied low"

if {[llength [$block getInsts]] != $cells_before} {
    error "eco2: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# Judge the edit on placement estimates before routing it: setup at SS,
# hold of the report flops at FF, and the slew and capacitance limits
if {[info exists ::env(ECO_WHATIF)] && $::env(ECO_WHATIF)} {
    set corner $::env(ECO_WHATIF_CORNER)
    read_corner_views [list $corner] $macros
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "eco2: estimated setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps at $corner"
    set worst {}
    foreach pin [get_pins -hierarchical u_acquisition.report_error*/D] {
        lappend worst [list [get_property $pin slack_min] [get_full_name $pin]]
    }
    foreach item [lrange [lsort -real -index 0 $worst] 0 4] {
        puts "eco2: report hold [format %.1f [lindex $item 0]] [lindex $item 1]"
    }
    report_check_types -max_slew -max_capacitance -violators
    exit
}

# Take the wires off every net whose pins changed, and route those alone
lassign $snapshot - nets_before
lassign [eco_snapshot] - nets_now
set touched {}
dict for {name pins} $nets_now {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    dict set touched $name 1
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: [dict size $touched] nets to route again"
set report [open $build_dir/reports/eco2_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report

global_route -end_incremental -congestion_report_file $build_dir/reports/eco2_congestion.rpt
set drc_report $build_dir/reports/eco2_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations} {
    error "eco2: $violations routing violations remain after the incremental route ($drc_report)"
}
if {![design_is_routed]} {
    error "eco2: the design has unrouted nets after the edit"
}
write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v
