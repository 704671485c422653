# Partition base with planted spare faults

# Takes out every spare group whose cells lie in the west third of the
# partition, so that the flops there have no group within reach.
# check_floorplan.tcl must fail its spare distribution on the database that
# this writes.
set source_db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/base12/trb_part/6_final.odb"}]
set faulty_db [expr {[info exists ::env(FAULTY_DB)] ? $::env(FAULTY_DB) : "build/flow/cases/trb_part_spare_faults.odb"}]
file mkdir [file dirname $faulty_db]

read_db $source_db
set block [ord::get_db_block]
set die [$block getDieArea]
set limit [expr {[$die xMin] + [$die dx] / 3}]

# Remove the west groups
set removed {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    if {[[$inst getBBox] xMax] < $limit} {
        dict set removed $group 1
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group] && [dict exists $removed $group]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
if {[dict size $removed] == 0} {
    error "spare_faults: $source_db has no spare group in its west third"
}
puts "spare_faults: removed groups [dict keys $removed]"

write_db $faulty_db
puts "spare_faults: wrote $faulty_db"
