# Partition spare groups

# A grid of groups over the core, so that every flop has one within reach
# (Manhattan distance to the group's centre in um)
set spare_columns 8
set spare_rows 3
set spare_reach 30.0

proc spare_anchors {block} {
    global spare_columns spare_rows
    set core [$block getCoreArea]
    set x0 [ord::dbu_to_microns [$core xMin]]
    set y0 [ord::dbu_to_microns [$core yMin]]
    set pitch_x [expr {[ord::dbu_to_microns [$core dx]] / $spare_columns}]
    set pitch_y [expr {[ord::dbu_to_microns [$core dy]] / $spare_rows}]
    set anchors {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        for {set column 0} {$column < $spare_columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
            set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
            lappend anchors [clear_of_macros $block $x $y]
        }
    }
    return $anchors
}
