# Routed ECO helpers: edit a routed database, legalize only what the edit
# added, resized or moved, and route again only the nets that it changed
#
# A round: eco_begin, the edits (repair_design, repair_timing, swaps), then
# eco_end. The cells as routed are locked around legalization, and a net's
# wires are taken off when one of its cells moved or changed master, or when
# its set of pins changed, so that an edit that moves a load to a new net
# leaves no old wire on it.

# The master, place and pins of every cell, and the pins of every net
proc eco_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Record the routed cells, take the fillers out, lock every placed cell and
# start incremental global routing. Returns the snapshot for eco_end.
proc eco_begin {} {
    set snapshot [eco_snapshot]
    remove_fillers
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    return $snapshot
}

# Legalize the new and resized cells with the others locked, take the wires
# off every changed net, route again, fill and write the database
proc eco_end {snapshot out} {
    global build_dir fill_cells
    lassign $snapshot cells nets
    set block [ord::get_db_block]
    # Unlock everything, then lock again the cells whose master is unchanged,
    # so that detailed placement moves only new and resized cells
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} continue
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Nets of cells that were added, resized or moved, and nets whose pins changed
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    lassign [eco_snapshot] - nets_now
    dict for {name pins} $nets_now {
        if {[dict exists $nets $name] && [dict get $nets $name] eq $pins} continue
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    set stem [file rootname [file tail $out]]
    global_route -end_incremental -congestion_report_file $build_dir/reports/${stem}_congestion.rpt

    set drc_report $build_dir/reports/${stem}_drc.rpt
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$violations} {
        error "eco: $violations routing violations remain after the incremental route ($drc_report)"
    }
    filler_placement $fill_cells
    global_connect
    check_supplies
    check_placement -verbose
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets after the repair"
    }
    count_instances eco
    write_db $out
}
