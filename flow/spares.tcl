# Spare cell groups on a routed level

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl
source flow/$::env(BLOCK)/spares.tcl

read_db $::env(SPARES_START)
read_timing_views SS $macros [block_libs SS]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Cells of one group: kind, master and count. The tie-low cell holds every
# input of the group, and the flip-flops take a leaf of the clock tree.
set spare_vt L
set spare_group {
    inv INVx2 9
    buf BUFx4 3
    nand2 NAND2x1 4
    nor2 NOR2x1 3
    nand3 NAND3x1 1
    nor3 NOR3x1 1
    aoi21 AOI21x1 3
    oai21 OAI21x1 2
    aoi22 AOI22x1 1
    oai22 OAI22x1 1
    mux AO22x1 1
    xor XOR2x1 1
    flop SDFHx1 2
    tiehi TIEHIx1 1
}
set spare_tie TIELOx1

# Move a point off the macros and their halo, to the nearest side
proc clear_of_macros {block x y} {
    global macro_halo
    set margin [expr {$macro_halo + 2.0}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set moved 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set left [expr {[ord::dbu_to_microns [$box xMin]] - $margin}]
            set right [expr {[ord::dbu_to_microns [$box xMax]] + $margin}]
            set bottom [expr {[ord::dbu_to_microns [$box yMin]] - $margin}]
            set top [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]
            if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
            set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $sides] 0] - x y
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

# Find the group anchors of the level (flow/BLOCK/spares.tcl)
set anchors [spare_anchors $block]
puts "spares: [llength $anchors] groups of [expr {[tcl::mathop::+ {*}[lmap {kind master count} $spare_group {set count}]] + 1}] cells"

# Find the ungated leaves of the clock tree, which the spare flip-flops join
set clock_root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [leaf_clock_nets $clock_root] {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [[$iterm getInst] getLocation]
        }
    }
    lappend leaves [list $net $points]
}
if {[llength $leaves] == 0} {
    error "spares: no ungated leaf of the clock tree below [$clock_root getName]"
}
puts "spares: [llength $leaves] ungated clock leaves below [$clock_root getName]"

proc nearest_leaf {x y} {
    global leaves
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        lassign $leaf net points
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# Record the routed cells, take the fillers out and lock every cell
set snapshot [eco_begin]

# Create each group around its anchor, three rows high, inputs on the tie net
set row_height [[$db findMaster INVx2_ASAP7_75t_$spare_vt] getHeight]
set spare_cells {}
set groups {}
set joined {}
set index 0
foreach anchor $anchors {
    lassign $anchor x_um y_um
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set group [format spare_g%02d $index]
    lappend groups $group
    incr index

    set tie [odb::dbInst_create $block [$db findMaster ${spare_tie}_ASAP7_75t_$spare_vt] ${group}_tielo_0]
    set tie_net [odb::dbNet_create $block ${group}_tie]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master count} $spare_group {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$spare_vt] ${group}_${kind}_$k]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} continue
                $iterm connect $tie_net
            }
            lappend members $inst
        }
    }

    # Stack the cells in three rows about the anchor for the legalizer
    set widths [lmap inst $members {[$inst getMaster] getWidth}]
    set row_width [expr {[tcl::mathop::+ {*}$widths] / 3}]
    set cursor 0
    set row -1
    foreach inst $members width $widths {
        if {$cursor + $width > $row_width * 1.2 && $row < 1} {
            set cursor 0
            incr row
        }
        $inst setLocation [expr {$x - $row_width / 2 + $cursor}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }

    # Join the flip-flops to the nearest ungated leaf
    foreach inst $members {
        if {![string match *_flop_* [$inst getName]]} continue
        lassign [nearest_leaf $x $y] net distance
        [$inst findITerm CLK] connect $net
        lappend joined [list [$inst getName] [$net getName] [ord::dbu_to_microns $distance]]
    }
    lappend spare_cells {*}$members
}
foreach item $joined {
    lassign $item name net distance
    puts [format "spares: %s on clock leaf %s, nearest sink %.1f um from the anchor" $name $net $distance]
}

# Legalize the new cells with every other cell locked, route their nets,
# fill and write the database (flow/lib/eco.tcl)
eco_end $snapshot $::env(SPARES_OUT)

# Keep later repairs off the spares
foreach inst $spare_cells {
    $inst setDoNotTouch 1
}

# Record each group's place and spread
set report [open $build_dir/reports/spares.txt w]
puts $report "# Spare groups placed on $::env(SPARES_START): [llength $anchors] groups, [llength $spare_cells] cells"
set moved_most 0.0
foreach anchor $anchors name $groups {
    set xs {}
    set ys {}
    foreach inst $spare_cells {
        if {![string match ${name}_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set moved [expr {abs($centre_x - [lindex $anchor 0]) + abs($centre_y - [lindex $anchor 1])}]
    set moved_most [expr {max($moved_most, $moved)}]
    puts $report [format "group %s anchor %.2f %.2f centre %.2f %.2f box %.2f x %.2f um" $name \
        {*}$anchor $centre_x $centre_y [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
foreach item $joined {
    puts $report "clock [join $item { }]"
}
close $report
puts [format "spares: %d cells in %d groups, group centres at most %.1f um from their anchors" \
    [llength $spare_cells] [llength $anchors] $moved_most]

write_db $::env(SPARES_OUT)
