# M6 fill of the channel VDD strap's via stacks, on a routed database
#
# floorplan.tcl draws the via stacks of the row channel's VDD M8 strap
# (CHANNEL_VDD_STRAP) as copies of the vias of the channel's VSS stacks, but
# not the M6 rectangle that pdngen adds to each of its own stacks. The M6
# pads of VIA56 (46 x 288 nm) and of the via to M7 (54 x 266 nm) then join
# in a cross, which the deck reads as bent M6 (M6.AUX.3, four markers a
# stack, 296 in T18). This stage adds the rectangle that covers both pads,
# as pdngen does, so the M6 of each stack is one rectangle again. The
# rectangle adds only the corners between the pads, but one routed M6 wire
# in T18 came within spacing of a corner, so the router then mends the wires
# that the fill crowds (an incremental route with every cell locked).

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_IN)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# The channel's VDD strap: the VDD M8 stripe that starts on the lowest row
# above u_part2
set part_box [[$block findInst u_part2] getBBox]
set channel_bottom {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$part_box xMin] || [$box xMin] >= [$part_box xMax]} continue
    if {[$box yMin] > [$part_box yMax] && ($channel_bottom eq "" || [$box yMin] < $channel_bottom)} {
        set channel_bottom [$box yMin]
    }
}
set net [$block findNet VDD]
set strap {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMin] == $channel_bottom} {
            set strap $box
        }
    }
}
if {$strap eq ""} {
    error "strap_fill: no VDD M8 strap from the channel's lowest row at [ord::dbu_to_microns $channel_bottom] um"
}
set strap_y [expr {([$strap yMin] + [$strap yMax]) / 2}]

# M6 extent of a via, relative to its origin
proc m6_extent {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "strap_fill: via [$via getName] has no M6 shape"
}

# Each stack on the strap's centre line: its vias from M5 and from M6, and
# any M6 fill already there
set stacks {}
set filled {}
foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y != $strap_y} continue
            set bottom [[$via getBottomLayer] getName]
            if {$bottom in {M5 M6}} {
                dict set stacks $x $bottom $via
                dict set stacks $x swire $swire
            }
        } elseif {[$box getTechLayer] eq $m6 && [$box getWireShapeType] eq "DRCFILL"} {
            dict set filled [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
set snapshot [eco_begin]
set count 0
dict for {x stack} $stacks {
    if {![dict exists $stack M5] || ![dict exists $stack M6]} {
        error "strap_fill: the stack at x [ord::dbu_to_microns $x] um lacks a via from M5 or from M6"
    }
    if {[dict exists $filled $x] && [dict get $filled $x] == $strap_y} continue
    lassign [m6_extent [dict get $stack M5]] ax0 ay0 ax1 ay1
    lassign [m6_extent [dict get $stack M6]] bx0 by0 bx1 by1
    odb::dbSBox_create [dict get $stack swire] $m6 \
        [expr {$x + min($ax0, $bx0)}] [expr {$strap_y + min($ay0, $by0)}] \
        [expr {$x + max($ax1, $bx1)}] [expr {$strap_y + max($ay1, $by1)}] DRCFILL
    incr count
}
if {$count == 0} {
    error "strap_fill: no stack of the channel's VDD strap needed M6 fill"
}
puts [format "strap_fill: M6 fill on %d via stacks of the VDD strap at y %.3f um" $count [ord::dbu_to_microns $strap_y]]
eco_end $snapshot $::env(ECO_OUT)
