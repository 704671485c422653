# Routed ECO: the partitions' clock branch balanced on the extracted route
#
# clock.tcl balances the partitions' branch against the top's registers on
# estimated clock wires, one BUFx16f stage at a time, and the routed top can
# end far from that balance. This stage measures, on the extracted route at
# SS, the mean clock arrival of the top's registers and that of the
# partitions' registers (their clock pin's arrival plus the mean latency of
# the partition's view), and puts delay stages ahead of the partitions'
# driver (clkbuf_partitions) while each brings the stages' delay closer to
# the partitions' lead over the top.
# Only the stages and the nets that they split are routed again
# (flow/lib/eco.tcl); the top's own tree is not touched.

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_IN)
read_corner_views {SS} $macros
mark_dont_use
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_parasitic_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# The partition's register latency from its view at SS
set view_report $::env(VIEW_DIR)/${partition}_clock_SS.txt
set channel [open $view_report]
if {![regexp {mean ([0-9.]+)} [read $channel] -> partition_latency]} {
    error "eco_partition_clock: no mean latency in $view_report"
}
close $channel

set driver [$block findInst clkbuf_partitions]
if {$driver eq "NULL"} {
    error "eco_partition_clock: no clkbuf_partitions in the database"
}
set pins {}
foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    foreach next [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
        if {[[[$next getInst] getMaster] isBlock]} {
            lappend pins "[[$next getInst] getName]/[[$next getMTerm] getName]"
        }
    }
}
if {[llength $pins] != 4} {
    error "eco_partition_clock: clkbuf_partitions reaches [llength $pins] partition clock pins, not 4"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival of the top's registers and of the partitions' registers, and
# the partitions' lead over the top (positive where they are early)
proc balance {} {
    global pins partition_latency
    set top {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend top [get_property $pin arrival_max_rise]
        }
    }
    set part {}
    foreach pin $pins {
        lappend part [expr {[get_property [get_pins $pin] arrival_max_rise] + $partition_latency}]
    }
    set top_mean [mean $top]
    set part_mean [mean $part]
    return [list [expr {$top_mean - $part_mean}] $top_mean $part_mean]
}

proc report_balance {label state} {
    lassign $state lead top_mean part_mean
    puts [format "eco_partition_clock: %s: top registers at %.1f ps, partition registers at %.1f ps, partitions %.1f ps early" \
        $label $top_mean $part_mean $lead]
}

set snapshot [eco_begin]
lassign [balance] lead top_mean part_mean
report_balance "as routed" [list $lead $top_mean $part_mean]

# A stage stands beside the driver and takes its input net; the driver then
# hangs on the stage. The stages' delay is read from the first stage's input
# to the driver's: an edit drops the extracted parasitics of the net that it
# changes, so arrivals on the clock port's net are not compared across edits.
# Stages are kept while each brings their delay closer to the lead.
lassign [$driver getLocation] driver_x driver_y
set stages 0
set delay 0.0
while {$lead > 0 && $stages < 10} {
    incr stages
    set input [[$driver findITerm A] getNet]
    set stage [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkdelay_partitions_eco_$stages]
    set net [odb::dbNet_create $block clk_partitions_eco_$stages]
    $net setSigType CLOCK
    $stage setLocation $driver_x $driver_y
    $stage setPlacementStatus PLACED
    [$driver findITerm A] disconnect
    [$stage findITerm A] connect $input
    [$stage findITerm Y] connect $net
    [$driver findITerm A] connect $net
    set next [expr {[get_property [get_pins clkbuf_partitions/A] arrival_max_rise] \
        - [get_property [get_pins clkdelay_partitions_eco_1/A] arrival_max_rise]}]
    puts [format "eco_partition_clock: %d stages delay the partitions by %.1f ps" $stages $next]
    if {abs($lead - $next) >= abs($lead - $delay)} {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $input
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        incr stages -1
        break
    }
    set delay $next
}
puts [format "eco_partition_clock: kept %d stages of %.1f ps against a lead of %.1f ps" $stages $delay $lead]
eco_end $snapshot $::env(ECO_OUT)
