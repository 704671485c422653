# ECO 2 timing fixes on the routed edit

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set whatif [expr {[info exists ::env(ECO_WHATIF)] && $::env(ECO_WHATIF)}]

proc find_inst {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco2_fix: no cell $name in the database"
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

proc signal_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend iterms $iterm
    }
    return $iterms
}

# Group tie-low net of a spare, by its name
proc tie_net {cell} {
    if {![regexp {^(spare_g\d+)_} $cell - group]} {
        error "eco2_fix: $cell is not a spare cell"
    }
    set net [[[find_inst ${group}_tielo_0] findITerm L] getNet]
    if {$net eq "NULL"} {
        error "eco2_fix: ${group}_tielo_0 drives no net"
    }
    return $net
}

# Release a spare: inputs back on the group's tie, output off its net
proc free_spare {cell} {
    set inst [find_inst $cell]
    $inst setDoNotTouch 0
    foreach iterm [signal_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        if {[$iterm isInputSignal]} {
            $iterm connect [tie_net $cell]
        }
    }
    $inst setDoNotTouch 1
}

# Wire a free spare's pins; a pin not named stays on its tie
proc wire_spare {cell connections} {
    set inst [find_inst $cell]
    $inst setDoNotTouch 0
    foreach {pin name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2_fix: $cell has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL" && ![string match spare_g*_tie [$old getName]]} {
            error "eco2_fix: $cell/$pin is on [$old getName], so the spare is not free"
        }
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [net_of $name]
    }
}

# Move a pin of any cell from one net to another
proc move_pin {cell pin old new} {
    set inst [find_inst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
        error "eco2_fix: $cell/$pin is not on $old"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [net_of $new]
    $inst setDoNotTouch $held
}

# Apply the fixes in order (eco/eco2_fix.txt)
set snapshot [eco_snapshot]
set cells_before [llength [$block getInsts]]
if {!$whatif} {
    global_route -start_incremental
}
set count 0
set channel [open $::env(ECO_FIXES)]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set connections {}
    foreach word [lrange $words 2 end] {
        lassign [split $word =] pin net
        lappend connections $pin $net
    }
    switch -- [lindex $words 0] {
        free { free_spare [lindex $words 1] }
        wire { wire_spare [lindex $words 1] $connections }
        move { move_pin {*}[lrange $words 1 4] }
        default { error "eco2_fix: unknown step [lindex $words 0] in $::env(ECO_FIXES)" }
    }
    incr count
}
close $channel
puts "eco2_fix: $count steps applied"
if {[llength [$block getInsts]] != $cells_before} {
    error "eco2_fix: the cell count changed from $cells_before to [llength [$block getInsts]]"
}

# Nets that the fixes leave without a pin go
lassign $snapshot - nets_before
dict for {name pins} $nets_before {
    if {![llength $pins]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts "eco2_fix: $name has no pin left and is removed"
        odb::dbNet_destroy $net
    }
}

# Nets whose pins changed
lassign $snapshot - nets_before
lassign [eco_snapshot] - nets_now
set touched {}
dict for {name pins} $nets_now {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    dict set touched $name 1
}
puts "eco2_fix: [dict size $touched] nets changed: [lsort [dict keys $touched]]"

# Judge the fixes on placement estimates before routing them
if {$whatif} {
    read_corner_views {SS} $macros
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "eco2_fix: estimated setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps at SS"
    foreach name [split [string trim $::env(ECO_WATCH)]] {
        set pin [get_pins $name]
        puts "eco2_fix: [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] setup slack [format %.1f [expr {[get_property $pin slack_max] * 1e12}]] ps"
    }
    exit
}

# Take the wires off the changed nets and route those alone
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/eco2_fix_congestion.rpt
set drc_report $build_dir/reports/eco2_fix_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations} {
    error "eco2_fix: $violations routing violations remain ($drc_report)"
}
if {![design_is_routed]} {
    error "eco2_fix: the design has unrouted nets after the fixes"
}
write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v
