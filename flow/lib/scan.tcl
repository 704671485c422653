# Scan replacement and stitching

# Swap every flop for its scan twin. SDFH and DFFHQN share D, CLK and QN, so
# the function is unchanged while scan_en is low. odb cannot swap masters whose
# pins differ, so each flop is rebuilt under its own name.
proc replace_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
            lappend flops [list $inst SDF${edge}x${size}_ASAP7_75t_$vt]
        }
    }
    foreach item $flops {
        lassign $item inst scan_name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
    }
    puts "scan: replaced [llength $flops] flops by scan flops"

    # Check that no plain flop is left
    set left {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            lappend left "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $left]} {
        error "scan: [llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
    }
}

# The clock port that reaches a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            if {[set input [$inst findITerm $pin]] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Scan ports that synthesis left free: inputs without loads, outputs driven by a constant
proc free_scan_ports {} {
    set block [ord::get_db_block]
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[string match scan_in* $name] && [llength [$net getITerms]] == 0} {
            lappend inputs $name
        }
        if {[string match scan_out* $name]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [constant_driven $iterm]} {
                    lappend outputs $name
                }
            }
        }
    }
    return [list [lsort -dictionary $inputs] [lsort -dictionary $outputs]]
}

proc constant_driven {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        return 1
    }
    if {[string match BUF* $master]} {
        set input [[$inst findITerm A] getNet]
        foreach other [$input getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}

# Order flops along a serpentine through horizontal bands of the die
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Stitch the scan flops of each clock into chains between free scan ports.
# chains is a dictionary of clock port and chain count. Chains are cut from one
# location order, so each stays in its own part of the die, and a chain never
# ends on the first stage of a synchronizer.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    lassign [free_scan_ports] inputs outputs
    set needed [tcl::mathop::+ {*}[dict values $chains]]
    if {[llength $inputs] < $needed || [llength $outputs] < $needed} {
        error "scan: $needed chains need free scan ports, found inputs {$inputs} and outputs {$outputs}"
    }

    # Group the scan flops by clock
    set by_clock {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
        }
    }
    foreach clock [dict keys $by_clock] {
        if {![dict exists $chains $clock]} {
            error "scan: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
        }
    }

    set band [expr {10 * [$block getDbUnitsPerMicron]}]
    set port_index 0
    set report {}
    dict for {clock count} $chains {
        set flops [serpentine [dict get $by_clock $clock] $band]
        set total [llength $flops]

        # Cut the location order into chains, then end each chain on the flop
        # of this clock nearest its scan_out pin, taken from whichever chain
        # held it. In functional mode the last flop's output is timed to the
        # scan_out pin against the port budget, and a chain cut from the far
        # side of the die missed it in flat timing (runs/top_route.rst, T8).
        set cuts {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            lappend cuts [lrange $flops $first $last]
        }
        set ends {}
        for {set chain 0} {$chain < $count} {incr chain} {
            set scan_out [lindex $outputs [expr {$port_index + $chain}]]
            lassign [port_location $scan_out] px py
            set best {}
            set best_distance Inf
            foreach inst $flops {
                if {$inst in $ends || [regexp {\.meta\$} [$inst getName]]} continue
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            if {$best eq {}} {
                error "scan: no flop on clock '$clock' can end the chain at $scan_out"
            }
            lappend ends $best
            puts [format "scan: %s ends on %s, %.1f um from the pin" $scan_out [$best getName] \
                [ord::dbu_to_microns $best_distance]]
        }
        for {set chain 0} {$chain < $count} {incr chain} {
            set members {}
            foreach inst [lindex $cuts $chain] {
                if {$inst ni $ends} {
                    lappend members $inst
                }
            }
            lappend members [lindex $ends $chain]
            set scan_in [lindex $inputs $port_index]
            set scan_out [lindex $outputs $port_index]
            incr port_index
            set previous [[$block findBTerm $scan_in] getNet]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                    [$inst findITerm QN] connect $previous
                }
            }
            connect_scan_out $scan_out $previous
            lappend report "$scan_in -> $scan_out on $clock: [llength $members] flops"
        }
    }
    foreach line $report {
        puts "scan: chain $line"
    }
}

# Centre of a port's pin in database units
proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan: port $name has no pin placed"
}

# Drive a scan output from the last flop, through the buffer that held it at a constant
proc connect_scan_out {port net} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            remove_if_unloaded $old
            return
        }
        # A tie cell drives the port directly: buffer the chain into it
        $iterm disconnect
        remove_if_unloaded [$iterm getNet]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${port}_scan_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
}

proc remove_if_unloaded {net} {
    if {$net eq "NULL"} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}
