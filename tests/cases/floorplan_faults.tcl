# Partition floorplan with planted faults

# Turns the west bank of the first pair to R0, so that its pins face away from
# the channel, and moves s_tdata[0] to the east edge. check_floorplan.tcl must
# fail both items on the database that this writes.
set source_db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/trb_part/3_place.odb"}]
set faulty_db [expr {[info exists ::env(FAULTY_DB)] ? $::env(FAULTY_DB) : "build/flow/cases/trb_part_faults.odb"}]
file mkdir [file dirname $faulty_db]

read_db $source_db
set block [ord::get_db_block]

# Turn one bank
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        lappend banks $inst
    }
}
set bank [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] 0]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM
puts "floorplan_faults: [$bank getName] turned to R0"

# Move a sample pin to the east edge
set pin [lindex [[$block findBTerm {s_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set bottom [$box yMin]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
puts "floorplan_faults: s_tdata\[0\] moved to the east edge"

write_db $faulty_db
puts "floorplan_faults: wrote $faulty_db"
