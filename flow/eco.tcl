# Routed ECO: threshold-voltage swaps on the extracted routed database
#
# The last hold and setup misses are mended by swapping a cell for its twin
# of another threshold voltage, whose footprint and pins are the same, so no
# wire moves and no cell is placed again. Hold takes the slower RVT twin of an
# LVT cell on a failing path, setup the faster SLVT twin. Slew, capacitance
# and larger hold misses were repaired before, with buffers (flow/eco_fix.tcl),
# and setup misses that the swaps leave get repeaters after (flow/eco_setup.tcl).

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/$::env(BLOCK)/route.tcl

# Slack to reach on every hold path, in ps (a level's route.tcl can raise
# it), and the setup slack that a cell must keep, through any of its pins,
# before it is slowed down
if {![info exists eco_hold_target]} {
    set eco_hold_target 5.0
}
set eco_setup_keep 20.0
# Setup slack to reach by SLVT swaps, and the hold slack that a cell must keep
set eco_setup_target 0.0
set eco_hold_keep 10.0
set eco_rounds 6

# Extraction drops the router's patches from the database in memory, so the
# parasitics come from a session of their own (flow/eco_rc.tcl), and this one
# reads the repaired database as it is
read_db $build_dir/5_3_fix.odb
set corners {SS TT FF}
read_corner_views $corners $macros
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco.spef
}

# Shift mode is timed with scan_en free. Held at 1, it holds every clock
# gate's test enable at 1, where OpenSTA passes no clock edge through the
# gate, and the gated registers go untimed; sign-off times them.
proc read_mode {mode} {
    global sdc_func
    set ::clock_tree_built 1
    read_sdc [string map [list .func. .$mode.] $sdc_func]
    set_propagated_clock [all_clocks]
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
}

# The twin of a master in another flavour, if its footprint and pins match
proc twin_master {master from to} {
    global db
    set name [$master getName]
    if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" twin_name]} {
        return ""
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || $twin eq ""} {
        return ""
    }
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    foreach mterm [$master getMTerms] {
        set other [$twin findMTerm [$mterm getName]]
        if {$other eq "NULL" || $other eq ""} {
            return ""
        }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_boxes {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend other_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $boxes] ne [lsort $other_boxes]} {
            return ""
        }
    }
    return $twin
}

# Worst slack through any pin of an instance, max or min, over all corners
proc instance_slack {inst min_max} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_$min_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells on the data part of each path with slack under the bound: logic
# cells only, never a register, a clock gate or a cell of the clock network
proc failing_path_cells {min_max bound} {
    global block
    set cells {}
    set paths [find_timing_paths -path_delay $min_max -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max $bound]
    foreach path_end $paths {
        set path [$path_end path]
        set on_path {}
        foreach pin [$path pins] {
            if {[sta::Pin_is_top_level_port $pin] || [sta::is_clock $pin]} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || $inst eq ""} continue
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} [$master getName]]} continue
            if {[lsearch -exact $on_path $inst] < 0} {
                lappend on_path $inst
            }
        }
        lappend cells [list [$path_end slack] $on_path]
    }
    return $cells
}

proc swap_master {inst twin} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$twin getName]] 0]
}

# Hold: in each mode, slow the cell nearest the endpoint of each failing path
# that keeps enough setup slack in the functional mode
set swaps {}
set refused {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed 0
    foreach mode {shift func} {
        read_mode $mode
        set candidates {}
        foreach entry [failing_path_cells min $eco_hold_target] {
            lassign $entry slack cells
            foreach inst [lreverse $cells] {
                if {[dict exists $swaps [$inst getName]] || [dict exists $refused [$inst getName]]} continue
                if {[twin_master [$inst getMaster] L R] eq ""} continue
                lappend candidates $inst
                break
            }
        }
        if {[llength $candidates] == 0} continue
        read_mode func
        foreach inst [lsort -unique $candidates] {
            if {[instance_slack $inst max] < $eco_setup_keep} {
                dict set refused [$inst getName] setup
                continue
            }
            set old [$inst getMaster]
            set twin [twin_master $old L R]
            swap_master $inst $twin
            dict set swaps [$inst getName] [list [$old getName] [$twin getName]]
            incr changed
        }
    }
    puts "eco: hold round $round, [dict size $swaps] cells slowed in all"
    if {$changed == 0} break
}

# Setup: in the functional mode, speed up the cells of each failing path that
# keep enough hold slack in both modes
read_mode func
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set changed 0
    set candidates {}
    foreach entry [failing_path_cells max $eco_setup_target] {
        lassign $entry slack cells
        foreach inst $cells {
            if {[dict exists $swaps [$inst getName]] || [dict exists $refused [$inst getName]]} continue
            set master [$inst getMaster]
            if {[twin_master $master L SL] eq "" && [twin_master $master R SL] eq ""} continue
            lappend candidates $inst
        }
    }
    foreach mode {shift func} {
        read_mode $mode
        foreach inst [lsort -unique $candidates] {
            if {[instance_slack $inst min] < $eco_hold_keep} {
                dict set refused [$inst getName] hold
            }
        }
    }
    read_mode func
    foreach inst [lsort -unique $candidates] {
        if {[dict exists $refused [$inst getName]]} continue
        set old [$inst getMaster]
        set twin [twin_master $old L SL]
        if {$twin eq ""} {
            set twin [twin_master $old R SL]
        }
        swap_master $inst $twin
        dict set swaps [$inst getName] [list [$old getName] [$twin getName]]
        incr changed
    }
    puts "eco: setup round $round, [dict size $swaps] cells swapped in all"
    if {$changed == 0} break
}

# Record the swaps and the slack that the flow now reads in each mode
set report [open $build_dir/reports/5_3_eco_swaps.txt w]
puts $report "# cell, old master, new master ([dict size $swaps] swaps; [dict size $refused] cells refused)"
dict for {name change} $swaps {
    puts $report "$name [join $change { }]"
}
foreach mode {func shift} {
    read_mode $mode
    puts $report [format "# %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $report
puts "eco: [dict size $swaps] threshold-voltage swaps, [dict size $refused] cells refused"

global_connect
check_supplies
write_db $build_dir/5_3_swap.odb
