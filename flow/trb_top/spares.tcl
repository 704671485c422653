# Top spare groups

# Groups on the centre lines of the channels. The row channel holds the
# acquisition and loop logic and has most of them, and each strip and the
# column channel have one north and one south of it. The reach is the
# Manhattan distance from any flop to a group's centre in um.
set spare_row_groups 14
set spare_side_groups 1
set spare_reach 60.0

proc spare_anchors {block} {
    global spare_row_groups spare_side_groups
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

    # Row channel, from the west strip to the east strip
    set anchors {}
    set row_y [expr {($north_y0 + $south_y1) / 2}]
    set length [expr {$die_x1 - $die_x0}]
    for {set k 0} {$k < $spare_row_groups} {incr k} {
        lappend anchors [clear_of_macros $block [expr {$die_x0 + ($k + 0.5) * $length / $spare_row_groups}] $row_y]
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
