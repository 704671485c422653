# Register file clock pins

# Give each register file a buffer of its own on the leaf net that it was hung
# on. Its two clock pins loaded the leaf enough to clock that leaf's registers
# 40 ps after the rest of the tree.
set block [ord::get_db_block]
set db [ord::get_db]
set memory_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
            lappend pins $iterm
        }
    }
    set leaf [[lindex $pins 0] getNet]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkbuf_memory_$memory_buffers]
    set net [odb::dbNet_create $block clk_memory_$memory_buffers]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    incr memory_buffers
}
puts "clock: buffered the clock pins of $memory_buffers register files"

# Partition clock branch

# The partitions' clock pins hang on a branch of their own from the clock
# port, a driver in the row channel behind a chain of buffers. The chain grows
# until the mean clock arrival at the partitions' registers, their pin's
# arrival plus their own latency from the views, meets that of the top's
# registers.
set channel [open $::env(VIEW_DIR)/${partition}_clock_SS.txt]
if {![regexp {mean ([0-9.]+)} [read $channel] -> partition_latency]} {
    error "clock: no mean latency in $::env(VIEW_DIR)/${partition}_clock_SS.txt"
}
close $channel

proc top_register_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc partition_pin_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Place the driver amid the partitions' clock pins
set sum_x 0
set sum_y 0
set pins {}
foreach item $held {
    set iterm [lindex $item 0]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set driver_x [expr {$sum_x / [llength $held]}]
set driver_y [expr {$sum_y / [llength $held]}]
set branch [odb::dbNet_create $block clk_partitions]
$branch setSigType CLOCK
set driver [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_partitions]
$driver setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
$driver setPlacementStatus PLACED
[$driver findITerm Y] connect $branch
foreach item $held {
    [lindex $item 0] connect $branch
}
set root [[$block findBTerm clk] getNet]
[$driver findITerm A] connect $root
estimate_parasitics -placement

# Lengthen the chain ahead of the driver
set target [expr {[top_register_arrival] - $partition_latency}]
set arrival [partition_pin_arrival $pins]
puts [format "clock: top registers at %.1f ps, partition latency %.1f ps, so partition pins are due at %.1f ps" \
    [top_register_arrival] $partition_latency $target]
set stages 0
while {$arrival < $target - 10 && $stages < 40} {
    incr stages
    set input_net [get_nets -of_objects [get_pins clkbuf_partitions/A]]
    insert_buffer -net $input_net -load_pins [get_pins clkbuf_partitions/A] \
        -buffer_cell $clock_root_buffer -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name clkdelay_partitions_$stages -net_name clk_partitions_delay_$stages
    estimate_parasitics -placement
    set arrival [partition_pin_arrival $pins]
}
puts [format "clock: partition pins at %.1f ps after %d delay stages, due at %.1f ps" $arrival $stages $target]

# Delay the rest of the tree at the port where the partitions are late even
# without a chain. Each stage drives whatever else the port's net drives.
set port_location [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_location xMin] + [$port_location xMax]) / 2}]]
set port_y [expr {[ord::dbu_to_microns [$port_location yMin]] - 2.0}]
set root_net [get_nets [[[$block findBTerm clk] getNet] getName]]
set tree_stages 0
while {$stages == 0 && [top_register_arrival] + 10 < $arrival + $partition_latency && $tree_stages < 10} {
    incr tree_stages
    set loads {}
    foreach pin [get_pins -of_objects $root_net] {
        if {[get_full_name $pin] ne "clkbuf_partitions/A"} {
            lappend loads $pin
        }
    }
    insert_buffer -net $root_net -load_pins $loads \
        -buffer_cell $clock_root_buffer -location [list $port_x $port_y] \
        -buffer_name clkdelay_tree_$tree_stages -net_name clk_tree_delay_$tree_stages
    estimate_parasitics -placement
}
puts [format "clock: top registers at %.1f ps after %d delay stages at the port, partition registers at %.1f ps" \
    [top_register_arrival] $tree_stages [expr {[partition_pin_arrival $pins] + $partition_latency}]]
