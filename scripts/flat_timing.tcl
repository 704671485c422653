# Flat timing of the hierarchy

source flow/lib/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
set name ${corner}_$mode
file mkdir $out_dir
puts "$name: reading the $corner views"

# Read cells and macros of the corner
foreach lib [concat [cell_libs $corner] [macro_libs $macro_names]] {
    read_liberty $lib
}

# Link the top with the partition netlist
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PART_NETLIST)
link_design trb_top

# Check that every partition instance links to the partition netlist, as a
# missing module is linked as an empty black box without an error
set partitions {}
foreach instance [get_cells -quiet -filter "ref_name == trb_part" *] {
    if {![get_property $instance is_hierarchical]} {
        error "[get_full_name $instance] is a black box: $::env(PART_NETLIST) does not define trb_part"
    }
    lappend partitions [get_full_name $instance]
}
set partitions [lsort $partitions]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
    error "partition instances are \[$partitions\], not u_part0 to u_part3"
}

# Check that only physical cells are left without a timing view
set unknown {}
set leaves [sta::leaf_instance_iterator]
while {[$leaves has_next]} {
    set instance [$leaves next]
    if {[$instance liberty_cell] ne "NULL"} continue
    set cell [[$instance cell] name]
    if {![string match TAPCELL_* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
        dict incr unknown $cell
    }
}
$leaves finish
if {[dict size $unknown]} {
    error "instances without a timing view: $unknown"
}
puts "$name: linked trb_top with $partitions"

# Read parasitics, the top's before the partitions'. A later read of the top's
# file would drop the partition side of every net that crosses a boundary.
set spef_read {}
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    lappend spef_read $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(PART_SPEF)
        lappend spef_read "$::env(PART_SPEF) at $partition"
    }
}

# Read the constraints of the mode. The port budgets of /opt/signoff/sdc.tcl
# count from the propagated tree only once clock_tree_built is set.
#
# Port budgets count from the register nearest the mean clock arrival, which
# at_mean_arrival of /opt/signoff/sdc.tcl picks from every register of the
# session. The top's sign-off reads the partitions and the register files as
# timing views, so its mean is that of the top's own flops. Flat timing takes
# its reference from the same flops, leaving out those inside u_part0 to
# u_part3 and the macros, so that it times the top's ports on the budgets
# that the top's sign-off timed, and compares the partitions' views with
# their netlists rather than two port budgets. Over all 21,046 flops the mean
# moved 25 ps and the sample ports missed hold by 33.2 ps at SS (T13 with P11),
# where the top alone met them at +4.2 ps.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    global macro_names
    set found {}
    foreach object [::sta::all_registers_flat {*}$args] {
        set instance [expr {"-clock_pins" in $args ? [$object instance] : $object}]
        if {[string match u_part* [get_full_name $instance]]} continue
        if {[[$instance cell] name] in $macro_names} continue
        lappend found $object
    }
    return $found
}
set failed [catch {read_sdc $::env(SDC)} message options]
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$failed} {
    return -options $options $message
}
set references {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        regexp {^([^,]+),(.*)$} $key -> clock label
        if {[string match u_part* $label]} {
            error "port reference of $clock is $label, inside a partition"
        }
        lappend references "$clock at $label"
    }
}
if {$propagated && ![llength $references]} {
    error "no port reference register was chosen in $::env(SDC)"
}
if {$propagated} {
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} {
            set_propagated_clock $clock
        }
    }
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts "$name: reading $::env(EXTRA_SDC)"
    read_sdc $::env(EXTRA_SDC)
}

# Stop here when the clock tree script reads the design
if {[info exists read_only] && $read_only} {
    return
}

# Time both checks
puts "$name: timing"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Count nets without parasitics
set report $out_dir/$name.rpt
set annotation $out_dir/$name.annotation.rpt
if {[llength $spef_read]} {
    report_parasitic_annotation -report_unannotated > $annotation
} else {
    report_parasitic_annotation > $annotation
}
set channel [open $annotation]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $text -> listed drivers partial]} {
    error "cannot read the counts in $annotation"
}

# Leave out drivers without a load, as an extractor writes no net for them
set unannotated 0
set unloaded 0
foreach driver [split [string trim $drivers "\n"] "\n"] {
    set pin [sta::find_pin [string trim $driver]]
    set loaded [expr {$pin eq "NULL"}]
    if {!$loaded} {
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} {
                    set loaded 1
                }
            }
            $edges finish
        }
    }
    if {$loaded} {
        incr unannotated
    } else {
        incr unloaded
    }
}
if {$unannotated + $unloaded != $listed} {
    if {[llength $spef_read]} {
        error "read $unannotated + $unloaded of the $listed unannotated drivers in $annotation"
    }
    set unannotated $listed
}

# Write the report
set channel [open $report w]
puts $channel "Flat timing of trb_top, corner $corner, mode $mode"
puts $channel "Generated by scripts/flat_timing.tcl"
puts $channel ""
puts $channel "Top netlist        $::env(TOP_NETLIST)"
puts $channel "Partition netlist  $::env(PART_NETLIST) at [join $partitions {, }]"
puts $channel "Constraints        $::env(SDC)"
puts $channel "Clocks             $::env(CLOCKS)"
puts $channel "Port references    [expr {[llength $references] ? [join $references {, }] : {clock edges (ideal)}}]"
if {[llength $spef_read]} {
    puts $channel "Parasitics         [join $spef_read "\n                   "]"
} else {
    puts $channel "Parasitics         none (pin loads only)"
}
puts $channel "Macros             [join [macro_libs $macro_names] {, }] (typical view at every corner)"
puts $channel ""
puts $channel [format "Setup WNS %10.1f ps   TNS %12.1f ps" $setup_wns $setup_tns]
puts $channel [format "Hold  WNS %10.1f ps   TNS %12.1f ps" $hold_wns $hold_tns]
puts $channel "Drivers without parasitics $unannotated, partly annotated $partial, without a load $unloaded (list in [file tail $annotation])"
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose -no_clock -loops -generated_clocks >> $report

# Judge the row. Missing parasitics fail it wherever a SPEF was read.
set faults {}
if {$setup_wns < 0} {
    lappend faults setup
}
if {$hold_wns < 0} {
    lappend faults hold
}
if {[llength $spef_read] && $unannotated + $partial > 0} {
    lappend faults parasitics
}
set verdict [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}]
set parasitics [expr {[llength $spef_read] ? $unannotated + $partial : "not read"}]

set channel [open $out_dir/$name.row w]
puts $channel [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f %12s  %s" $corner $mode \
    $setup_wns $setup_tns $hold_wns $hold_tns $parasitics $verdict]
close $channel
puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %s" $name $setup_wns $hold_wns $verdict]
