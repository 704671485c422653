# Top outline and supply landings

# Size the top from the partition: two partitions side by side with a strip on
# either side and a channel between them, each at most the channel limit, and
# half that width in height, in whole rows. Columns and rows of partitions sit
# on the 48 nm track grid of their pins.
proc top_outline {part_width part_height channel_max} {
    set die_height [expr {floor(($part_width + 1.5 * $channel_max) / 0.27) * 0.27}]
    set die_width [expr {2 * $die_height}]
    set gap [expr {($die_width - 2 * $part_width) / 3}]
    set west_x [expr {floor($gap / 0.048) * 0.048}]
    set east_x [expr {floor(($west_x + $part_width + $gap) / 0.048) * 0.048}]
    set north_y [expr {floor(($die_height - $part_height) / 0.048) * 0.048}]
    return [dict create die_width $die_width die_height $die_height \
        west_x $west_x east_x $east_x north_y $north_y]
}

# The top's M8 straps alternate VSS and VDD at half the pitch, with a VSS
# strap on the centre line of every partition. The pitch divides the distance
# between the partition rows, so the pattern is the same over a partition in
# R0 and in MX, and the partition's supply pins can stand exactly where the
# top's via stacks land. Returns the pitch and the landing centres in the
# partition's own coordinates.
set supply_strap_width 1.6
set supply_pin_height 1.2

proc supply_landings {part_width part_height channel_max} {
    global supply_strap_width
    set north_y [dict get [top_outline $part_width $part_height $channel_max] north_y]
    set periods [expr {max(1, round($north_y / 10.0))}]
    set pitch [expr {round(1000.0 * $north_y / $periods) / 1000.0}]
    set centre [expr {$part_height / 2}]
    set margin [expr {$supply_strap_width / 2 + 0.3}]
    set landings [dict create pitch $pitch VSS {} VDD {}]
    foreach {net phase} {VSS 0.0 VDD 0.5} {
        for {set k -20} {$k <= 20} {incr k} {
            set y [expr {$centre + ($k + $phase) * $pitch}]
            if {$y >= $margin && $y <= $part_height - $margin} {
                dict lappend landings $net $y
            }
        }
    }
    return $landings
}

# Cut each supply pin of the level to the places where the top's stacks land.
# The straps stay whole as special wires, and only the pin shapes change, so
# the level's own analysis is fed where the top feeds it.
proc cut_supply_pins {landings} {
    global supply_pin_height
    set block [ord::get_db_block]
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} {
            error "cut_supply_pins: no $net port"
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
        set count 0
        foreach item $boxes {
            lassign $item layer x0 y0 x1 y1
            foreach y [dict get $landings $net] {
                set low [ord::microns_to_dbu [expr {$y - $supply_pin_height / 2}]]
                set high [ord::microns_to_dbu [expr {$y + $supply_pin_height / 2}]]
                if {$low < $y0 || $high > $y1} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $x0 $low $x1 $high
                $bpin setPlacementStatus FIRM
                incr count
            }
        }
        if {$count == 0} {
            error "cut_supply_pins: no $net pin left"
        }
        puts "supply: $net pins cut to $count landings from [llength $boxes] straps"
    }
}

# A setting of the top level, for a partition whose layout follows the top
proc top_setting {name} {
    set channel [open flow/trb_top/setup.tcl]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set $name (\\S+)" $text -> value]} {
        error "top_setting: flow/trb_top/setup.tcl sets no $name"
    }
    return $value
}
