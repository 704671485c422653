# Clock tree and routing helpers

# Clock tree cells, all LVT like the flops
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Fill in every flavour, since the filler must match the implant of its neighbours
set fill_cells {}
foreach vt $vt_list {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}

set rcx_rules $platform_dir/rcx_patterns.rules

# Read several corners into one session, for hold repair at the fast corner
proc read_corner_views {corners macros} {
    global blackboxes
    define_corners {*}$corners
    foreach corner $corners {
        set libs [concat [cell_libs $corner] [macro_libs $macros]]
        foreach name $blackboxes {
            lappend libs $::env(VIEW_DIR)/${name}_$corner.lib
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Take the clock pins of macros off their nets before the tree is built
proc detach_clock_pins {masters} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[[$iterm getMTerm] getName] ni {clk CLK rclk wclk}} continue
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    puts "clock: took [llength $detached] clock pins of $masters off the tree"
    return $detached
}

# Hang each memory clock pin on the nearest leaf net of the tree that grew
# from its old net
proc attach_memory_clocks {detached} {
    set block [ord::get_db_block]
    foreach item $detached {
        lassign $item iterm root_name
        set root [$block findNet $root_name]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        set best $root
        set best_distance Inf
        foreach net [leaf_clock_nets $root] {
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set driver [[$other getInst] getLocation]
                set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        $iterm connect $best
        puts [format "clock: %s on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] \
            [ord::dbu_to_microns [expr {$best_distance eq "Inf" ? 0 : $best_distance}]]]
    }
}

# Nets of the tree below a clock net that drive flip-flops
proc leaf_clock_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[string match {*BUF*} [$master getName]] || [string match {*INV*} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Clock skew and latency of the built tree
proc report_clock_summary {prefix} {
    report_clock_skew -digits 1 > $prefix.skew.rpt
    report_clock_latency -digits 1 > $prefix.latency.rpt
    set channel [open $prefix.latency.rpt]
    puts [read $channel]
    close $channel
}

# Repair hold in scan shift mode with the shift constraints, whose ports have
# no minimum delay outside, and then read the functional constraints again.
# The functional file's budgets of 20 ps left the partition's port registers
# up to 15 ps short of hold in shift mode at sign-off (runs/part_route.rst).
proc repair_shift_hold {sdc_func hold_margin estimate} {
    set sdc_shift [string map {.func. .shift.} $sdc_func]
    if {![file exists $sdc_shift]} {
        error "repair_shift_hold: no shift constraints $sdc_shift"
    }
    read_sdc $sdc_shift
    set_propagated_clock [all_clocks]
    # The shift constraints hold scan_en at 1, and OpenSTA passes no clock edge
    # through a clock gate whose test enable is held at 1, so the gated
    # registers would go untimed here (P8's last shift hold miss came from
    # them). Free scan_en, as the eco stage does; sign-off times them.
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics $estimate
    repair_timing -hold -hold_margin $hold_margin
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
}
