# Floorplan and scan check

set block_name $::env(BLOCK)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$block_name/3_place.odb"}]
source flow/$block_name/setup.tcl

set failures 0
proc check {ok label detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: ok   $label: $detail"
    } else {
        puts "check_floorplan: FAIL $label: $detail"
        incr failures
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_text {box} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

if {![file exists $database]} {
    puts "check_floorplan: FAIL $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $block_name from $database, die [box_text $die]"

# A spare flip-flop that an ECO wired has its D off the tie-low cell
proc spare_wired {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Sort the instances, leaving out fill and decap cells. Spare cells count
# among the placed cells and are also listed apart by their names.
set macros {}
set cells {}
set spare_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend cells $inst
        if {[string match spare_g* [$inst getName]]} {
            lappend spare_cells $inst
        }
    }
}

# Spare groups: their share of the placed cells, and a group near every flop
source flow/lib/scan.tcl
source flow/$block_name/spares.tcl
set expect_spares [expr {[info exists ::env(SPARES)] && $::env(SPARES)}]
set groups {}
foreach inst $spare_cells {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$expect_spares || [llength $spare_cells]} {
    set logic_cells [llength [lsearch -all -inline -not -exact [lmap inst $cells {[$inst getMaster] getType}] CORE_WELLTAP]]
    check [expr {[llength $spare_cells] > 0}] "spare cells" [format "%d cells in %d groups, %.2f%% of %d placed cells without taps" \
        [llength $spare_cells] [dict size $groups] [expr {100.0 * [llength $spare_cells] / max(1, $logic_cells)}] $logic_cells]
    set centres {}
    dict for {group points} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend centres [list $group $x $y]
    }
    set reach [ord::microns_to_dbu $spare_reach]
    set worst 0
    set worst_flop ""
    set far 0
    set flops 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]] || [string match spare_g* [$inst getName]]} continue
        incr flops
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest Inf
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 1] - $x) + abs([lindex $centre 2] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_flop [$inst getName]
        }
        if {$nearest > $reach} {
            incr far
        }
    }
    check [expr {$flops > 0 && $far == 0}] "spare distribution" [format "%d of %d flops farther than %.0f um from a group centre, farthest %.1f um (%s)" \
        $far $flops $spare_reach [microns $worst] $worst_flop]

    # Spare flops run on the clock tree with every other input tied, unless
    # an ECO wired them, which then puts them on a scan chain
    set unclocked {}
    set untied {}
    set wired 0
    foreach inst $spare_cells {
        if {![[$inst getMaster] isSequential]} continue
        if {[clock_source [$inst findITerm CLK]] ne "clk"} {
            lappend unclocked [$inst getName]
        }
        if {[spare_wired $inst]} {
            incr wired
            continue
        }
        foreach pin {D SE SI} {
            set net [[$inst findITerm $pin] getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend untied [$inst getName]/$pin
            }
        }
    }
    check [expr {[llength $unclocked] == 0 && [llength $untied] == 0}] "spare flops" \
        "[llength $unclocked] not on clk [lrange $unclocked 0 2], [llength $untied] data or scan pins of unused ones not tied low [lrange $untied 0 2], $wired wired by an ECO"
} else {
    puts "check_floorplan: no spare cells, and none expected (SPARES is not set)"
}

# Routing layers against the specification's limits
set limits [read [open signoff/$block_name.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
check [expr {$max_routing_layer eq $top_layer}] "routing layers" "the flow routes signals up to $max_routing_layer, the limit is $top_layer"
check [expr {$supply_pin_layer eq $top_supply_layer}] "supply pin layer" "supply pins on $supply_pin_layer, the limit is $top_supply_layer"
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "signal pin layers" "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"

# Every instance placed
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
check [expr {[llength $unplaced] == 0}] "placement" "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

# Macros inside the die and apart
set illegal {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal "[$macro getName] leaves the die"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend illegal "[$macro getName] overlaps [$other getName]"
        }
    }
}
check [expr {[llength $illegal] == 0}] "macros" "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 3]"

# Keep-outs around macros
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
    set box [$macro getBBox]
    set intruders {}
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
    check [expr {[llength $intruders] == 0}] "keep-out [$macro getName]" \
        "[llength $intruders] cells within $macro_halo um [lrange $intruders 0 2]"
}

# Pin sides
proc pin_side {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set side ""
    set best ""
    foreach {name distance} $distances {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set side $name
        }
    }
    return [list $side $x $y]
}

proc check_pin_sides {rules} {
    global block
    set wrong {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set expected ""
        foreach {pattern side} $rules {
            if {[string match $pattern $name]} {
                set expected $side
                break
            }
        }
        if {$expected eq ""} {
            lappend wrong "$name has no side"
            continue
        }
        incr counted
        set found [lindex [pin_side $bterm] 0]
        if {$found ne $expected} {
            lappend wrong "$name on $found, not $expected"
        }
    }
    check [expr {[llength $wrong] == 0}] "pin sides" "$counted pins, [llength $wrong] misplaced [lrange $wrong 0 4]"
}

# Scan chains, traced from each scan input through buffers to a scan output
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found "port:[$bterm getName]"
            }
        }
    }
    return $found
}

proc check_scan_chains {expected_chains} {
    global block
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && (![string match spare_g* [$inst getName]] || [spare_wired $inst])} {
            incr scan_flops
        }
    }
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend plain [$inst getName]
        }
    }
    check [expr {[llength $plain] == 0}] "scan flops" "$scan_flops scan flops, [llength $plain] flops without scan [lrange $plain 0 2]"

    set on_chain 0
    set chains {}
    set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
    foreach name $names {
        if {![string match scan_in* $name]} continue
        set bterm [$block findBTerm $name]
        set loads [scan_loads [$bterm getNet]]
        if {[llength $loads] == 0} {
            # A chain that passes through a hardened block is checked at its own level
            continue
        }
        set length 0
        set clocks {}
        set problem ""
        set last ""
        while {1} {
            if {[llength $loads] != 1} {
                set problem "forks or stops after $length flops at {$loads}"
                break
            }
            set next [lindex $loads 0]
            if {[string match port:* $next]} {
                set end [string range $next 5 end]
                break
            }
            if {[string match spare_g* [$next getName]] && ![spare_wired $next]} {
                set problem "takes the unused spare flop [$next getName]"
                break
            }
            incr length
            set last $next
            dict set clocks [clock_source [$next findITerm CLK]] 1
            set loads [scan_loads [[$next findITerm QN] getNet]]
            if {$length > 100000} {
                set problem "loops"
                break
            }
        }
        if {$problem eq "" && [llength [dict keys $clocks]] != 1} {
            set problem "mixes clocks [dict keys $clocks]"
        }
        if {$problem eq "" && [regexp {\.meta\$} [$last getName]]} {
            set problem "ends on the synchronizer stage [$last getName]"
        }
        if {$problem eq ""} {
            check 1 "scan chain $name" "$length flops on [dict keys $clocks] to $end"
            incr on_chain $length
            dict incr chains [dict keys $clocks]
        } else {
            check 0 "scan chain $name" $problem
        }
    }
    check [expr {$on_chain == $scan_flops}] "scan coverage" "$on_chain of $scan_flops scan flops are on a chain, unused spare flops left out"
    set same [expr {[dict size $chains] == [dict size $expected_chains]}]
    dict for {clock count} $expected_chains {
        if {![dict exists $chains $clock] || [dict get $chains $clock] != $count} {
            set same 0
        }
    }
    check $same "scan chain count" "found {$chains}, the flow sets {$expected_chains}"
}


if {$block_name eq "trb_part"} {
    # Utilization of cells, taps and banks over the core
    set area 0
    foreach inst [concat $cells $macros] {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    # The outline is sized for the routed area at the flow's utilization
    # setting. Placement holds two points less (50.0% before the tree), so the
    # check allows three points either side.
    set tolerance 0.03
    set spare_area 0
    foreach inst $spare_cells {
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {$area / $core_area}]
    check [expr {abs($utilization - $utilization_max) <= $tolerance}] "utilization" \
        [format "%.1f%% of the core with spare cells (%.1f%% without), target %.0f%% within %.0f points" [expr {100 * $utilization}] \
        [expr {100 * ($area - $spare_area) / $core_area}] [expr {100 * $utilization_max}] [expr {100 * $tolerance}]]

    # Banks: two facing pairs flush with the core's north edge
    set pairs {}
    foreach macro $macros {
        dict lappend pairs [regsub {\.[^.]+\.[^.]+$} [$macro getName] {}] $macro
    }
    check [expr {[llength $macros] == 4 && [dict size $pairs] == 2}] "banks" "[llength $macros] banks in [dict size $pairs] pilot buffers"
    dict for {buffer members} $pairs {
        set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
        lassign $members west east
        set orients "[$west getOrient] [$east getOrient]"
        check [expr {$orients eq "MY R0"}] "bank orientation $buffer" "west and east banks in $orients, pins face the channel in MY R0"
        set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        check [expr {abs($channel - $bank_channel) <= 0.1}] "bank channel $buffer" [format "%.3f um between the banks, planned %.1f" $channel $bank_channel]
        foreach bank $members {
            set gap [microns [expr {[$core yMax] - [[$bank getBBox] yMax]}]]
            check [expr {$gap >= 0 && $gap < 0.048}] "bank edge [$bank getName]" [format "%.3f um below the core's north edge" $gap]
        }
    }

    check_pin_sides {s_* west m_* east * south}
    lassign [pin_side [$block findBTerm clk]] side x y
    set offset [microns [expr {$x - ([$die xMin] + [$die xMax]) / 2}]]
    check [expr {abs($offset) <= 1.0}] "clock pin" [format "clk %.3f um from the middle of the %s edge" $offset $side]
    check_scan_chains $scan_chains
}

if {$block_name eq "trb_top"} {
    # Utilization of the channels by the top's own cells
    set cell_area 0
    foreach inst $cells {
        set box [$inst getBBox]
        set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    }
    set macro_area 0
    foreach macro $macros {
        set box [$macro getBBox]
        set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    }
    set spare_area 0
    foreach inst $spare_cells {
        set box [$inst getBBox]
        set spare_area [expr {$spare_area + double([$box getDX]) * [$box getDY]}]
    }
    set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
    set utilization [expr {$cell_area / $free_area}]
    check [expr {$utilization <= $utilization_max}] "utilization" [format "%.1f%% of the channels with spare cells (%.1f%% without), target at most %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * ($cell_area - $spare_area) / $free_area}] [expr {100 * $utilization_max}]]

    # Die shape
    set ratio [expr {double([$die dx]) / [$die dy]}]
    check [expr {abs($ratio - 2.0) <= 0.01}] "die shape" [format "%.3f by %.3f um, ratio %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]

    # Partitions: R0 in the north row, MX in the south row, flush with the die
    set parts {}
    foreach macro $macros {
        if {[regexp {u_part([0-3])$} [$macro getName] -> index]} {
            dict set parts $index $macro
        }
    }
    check [expr {[dict size $parts] == 4}] "partitions" "found [dict size $parts] of u_part0 to u_part3"
    set tolerance [ord::microns_to_dbu 0.05]
    foreach {index orient edge} {0 R0 north 1 R0 north 2 MX south 3 MX south} {
        set part [dict get $parts $index]
        set box [$part getBBox]
        set gap [expr {$edge eq "north" ? [$die yMax] - [$box yMax] : [$box yMin] - [$die yMin]}]
        check [expr {[$part getOrient] eq $orient && $gap <= $tolerance}] "partition u_part$index" \
            [format "%s, %.3f um from the %s edge" [$part getOrient] [microns $gap] $edge]
    }

    # Channels: strips, the column channel and the row channel
    set boxes [dict map {index part} $parts {$part getBBox}]
    set widths [list \
        "west strip" [expr {[[dict get $boxes 0] xMin] - [$die xMin]}] \
        "west strip south" [expr {[[dict get $boxes 2] xMin] - [$die xMin]}] \
        "column channel" [expr {[[dict get $boxes 1] xMin] - [[dict get $boxes 0] xMax]}] \
        "column channel south" [expr {[[dict get $boxes 3] xMin] - [[dict get $boxes 2] xMax]}] \
        "east strip" [expr {[$die xMax] - [[dict get $boxes 1] xMax]}] \
        "east strip south" [expr {[$die xMax] - [[dict get $boxes 3] xMax]}] \
        "row channel" [expr {[[dict get $boxes 0] yMin] - [[dict get $boxes 2] yMax]}] \
        "row channel east" [expr {[[dict get $boxes 1] yMin] - [[dict get $boxes 3] yMax]}]]
    foreach {label width} $widths {
        set microns [microns $width]
        check [expr {$microns >= 0 && $microns <= $channel_max}] "channel width" [format "%s %.3f um, at most %.1f" $label $microns $channel_max]
    }

    # Register files: one column in the east strip, pins facing west
    set strip_west [[dict get $boxes 1] xMax]
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "fakeregfile_32x46"} continue
        set box [$macro getBBox]
        check [expr {[$macro getOrient] eq "R0" && [$box xMin] >= $strip_west}] "register file [$macro getName]" \
            "[$macro getOrient] at x [microns [$box xMin]], the east strip starts at [microns $strip_west]"
    }

    check_pin_sides {s_axis_* west m_axis_* east * north}

    # North pins stand over channels, never over a partition
    set covered {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        lassign [pin_side $bterm] side x y
        if {$side ne "north"} continue
        dict for {index box} $boxes {
            if {$x > [$box xMin] && $x < [$box xMax]} {
                lappend covered [$bterm getName]
            }
        }
    }
    check [expr {[llength $covered] == 0}] "north pins" "[llength $covered] pins over a partition [lrange $covered 0 4]"
    check_scan_chains $scan_chains
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed on $block_name"
    exit 1
}
puts "check_floorplan: PASS on $block_name"
