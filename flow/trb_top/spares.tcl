# Top spare groups

# Groups on the centre lines of the channels. Most stand close together in
# the middle of the row channel, beside the partitions' estimate pins, where
# the acquisition decisions and the loop's period logic are placed, and the
# rest spread over the row channel's ends, the strips and the column channel,
# one north and one south of the row channel in each. The reach is the
# Manhattan distance from any flop to a group's centre in um.
set spare_middle_groups 14
set spare_middle_pitch 10.0
set spare_end_groups 1
set spare_side_groups 1
set spare_reach 60.0

proc spare_anchors {block} {
    global spare_middle_groups spare_middle_pitch spare_end_groups spare_side_groups
    set parts {}
    foreach inst [$block getInsts] {
        if {[regexp {u_part([0-3])$} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict set parts $index [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
    if {[dict size $parts] != 4} {
        error "spares: found [dict size $parts] of the partitions u_part0 to u_part3"
    }
    set die [$block getDieArea]
    lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] die_x0 die_y0 die_x1 die_y1
    lassign [dict get $parts 0] west_x0 north_y0 west_x1 -
    lassign [dict get $parts 1] east_x0 - east_x1 -
    lassign [dict get $parts 2] - - - south_y1

    # Row channel: a dense middle, and groups spread over each end
    set anchors {}
    set row_y [expr {($north_y0 + $south_y1) / 2}]
    set middle_x [expr {($die_x0 + $die_x1) / 2}]
    set middle_west [expr {$middle_x - $spare_middle_groups * $spare_middle_pitch / 2}]
    for {set k 0} {$k < $spare_middle_groups} {incr k} {
        lappend anchors [clear_of_macros $block [expr {$middle_west + ($k + 0.5) * $spare_middle_pitch}] $row_y]
    }
    set end_length [expr {$middle_west - $die_x0}]
    for {set k 0} {$k < $spare_end_groups} {incr k} {
        set offset [expr {($k + 0.5) * $end_length / $spare_end_groups}]
        lappend anchors [clear_of_macros $block [expr {$die_x0 + $offset}] $row_y]
        lappend anchors [clear_of_macros $block [expr {$die_x1 - $offset}] $row_y]
    }

    # Strips and column channel, north and south of the row channel
    set columns [list [expr {($die_x0 + $west_x0) / 2}] [expr {($west_x1 + $east_x0) / 2}] [expr {($east_x1 + $die_x1) / 2}]]
    foreach x $columns {
        foreach {low high} [list $north_y0 $die_y1 $die_y0 $south_y1] {
            for {set k 0} {$k < $spare_side_groups} {incr k} {
                set y [expr {$low + ($k + 0.5) * ($high - $low) / $spare_side_groups}]
                lappend anchors [clear_of_macros $block $x $y]
            }
        }
    }
    return $anchors
}

# Legalize the groups with a wider reach where a level asks for it
# In release 1.3's top the south-east strip beside the register files is
# full, and two flip-flops of its group found no free site within the
# legalizer's default 27 um
if {[info exists ::env(SPARES_MAX_DISPLACEMENT)] && [llength [info commands stock_detailed_placement]] == 0} {
    rename detailed_placement stock_detailed_placement
    proc detailed_placement {args} {
        stock_detailed_placement -max_displacement $::env(SPARES_MAX_DISPLACEMENT) {*}$args
    }
}
