# Register file clock pins

# Give each register file a strong buffer of its own on the leaf net that it
# was hung on. Its two clock pins loaded the leaf enough to clock that leaf's
# registers 40 ps after the rest of the tree, and behind a BUFx4 they came
# 120 to 160 ps after the registers that write them.
set block [ord::get_db_block]
set db [ord::get_db]
set memory_buffers {}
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
    set index [llength $memory_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clk_memory_$index]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    lappend memory_buffers [list $buffer $inst]
}
puts "clock: buffered the clock pins of [llength $memory_buffers] register files"

# Hang each register file's buffer where its clock pins meet the registers
# that write it. On the leaf, the buffer put the pins 75 to 85 ps after those
# registers, and the write data missed hold at FF by up to 11.7 ps (T8). The
# buffer's input climbs the tree a level at a time while the pins are late.
proc writer_arrival {memory} {
    set queue {}
    foreach iterm [$memory getITerms] {
        if {[regexp {^(wdata_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    set seen {}
    set arrivals {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        if {[dict exists $seen [$net getName]] || $depth > 8} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [$driver getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                lappend arrivals [get_property [get_pins [$driver getName]/CLK] arrival_max_rise]
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [list [$input getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    if {![llength $arrivals]} {
        error "clock: no register writes [$memory getName]"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The buffer's input reaches the tree through a tap buffer of its own, which
# climbs with it and stands beside the driver of the net that it joins. Joined
# directly, the register file's buffer hung a wire of up to 90 um on an upper
# tree net (33.5 fF on clkbuf_5_27_0_clk_regs in T13), and that net's other
# leaves clocked their registers 50 ps after the rest of the top's (T13: skew
# 124.9 ps at SS across the levels).
proc tap_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    return {}
}

estimate_parasitics -placement
set tap_index 0
foreach item $memory_buffers {
    lassign $item buffer inst
    set target [writer_arrival $inst]
    set leaf [[$buffer findITerm A] getNet]
    set tap [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clktap_memory_$tap_index]
    set tap_net [odb::dbNet_create $block clk_memory_tap_$tap_index]
    incr tap_index
    $tap_net setSigType CLOCK
    $tap setLocation {*}[tap_location $leaf]
    $tap setPlacementStatus PLACED
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap_net
    [$tap findITerm Y] connect $tap_net
    [$tap findITerm A] connect $leaf
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/wclk] arrival_max_rise]
    set before $arrival
    set climbs 0
    while {$arrival > $target + 5 && $climbs < 12} {
        set input [[$tap findITerm A] getNet]
        set parent {}
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set parent [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$parent eq {} || $parent eq "NULL"} break
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $parent
        $tap setLocation {*}[tap_location $parent]
        incr climbs
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$inst getName]/wclk] arrival_max_rise]
    }
    puts [format "clock: %s clock pins from %.1f to %.1f ps after %d levels, its writers at %.1f ps, tap on %s" \
        [$inst getName] $before $arrival $climbs $target [[[$tap findITerm A] getNet] getName]]
}

proc top_register_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Put a buffer ahead of one clock pin. insert_buffer fails on a single load
# (EST-0104), so the buffer is placed and wired in odb.
proc buffer_clock_pin {iterm name location} {
    global clock_root_buffer
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
}

# Gated branches

# The tree builder times the clock gates on a short tree of their own and
# delays the register tree by too little against it, so the registers behind
# the gates came 80 ps early at FF and their scan paths missed hold. Delay
# each gate's clock input until its registers meet the mean of the top's
# registers.
proc gated_register_pins {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[string match BUF* [$master getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set target [top_register_arrival]
set gate_stages 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set pins [gated_register_pins $gate]
    if {![llength $pins]} continue
    set gate_name [$gate getName]
    set before [mean_arrival $pins]
    set arrival $before
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set stages 0
    while {$arrival < $target - 10 && $stages < 12} {
        incr stages
        incr gate_stages
        buffer_clock_pin [$gate findITerm CLK] clkdelay_gate_$gate_stages [list $x $y]
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
    }
    puts [format "clock: %s, %d registers from %.1f to %.1f ps with %d stages" $gate_name [llength $pins] $before $arrival $stages]
}
puts [format "clock: %d delay stages ahead of clock gates, top registers at %.1f ps" $gate_stages [top_register_arrival]]

# Partition clock branch

# The partitions' clock pins hang on a branch of their own from the clock
# port: a driver beside each partition's clock pin, fed by a driver in the row
# channel behind a chain of buffers. The chain grows until the mean clock
# arrival at the partitions' registers, their pin's arrival plus their own
# latency from the views, meets that of the top's registers. One driver for
# all four pins gave them an 87 ps edge at SS (T13), against the sharp edge of
# the partition's own sign-off, and the partition's first clock buffers then
# took 10 ps more on the late path than on the early one; flat timing missed
# setup inside the partitions by 0.4 ps where the partition alone met 6.1 ps.
set channel [open $::env(VIEW_DIR)/${partition}_clock_SS.txt]
if {![regexp {mean ([0-9.]+)} [read $channel] -> partition_latency]} {
    error "clock: no mean latency in $::env(VIEW_DIR)/${partition}_clock_SS.txt"
}
close $channel

# The branch's trunk runs 90 to 100 um from the channel to each partition,
# and the router lays it on M6 (T13: 184 of 208 um). Timed on M5, as the
# tree's short nets are, the trunk put the partitions' pins at 176.5 ps,
# against 120.4 ps after routing, and the delay stages then added at the port
# left the partitions' registers 50 ps ahead of the top's. The pins' arrival
# is measured with clock wires on M6, and the estimate goes back to M5.
proc partition_pin_arrival {pins} {
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# A point 2.5 um outside the edge of an instance nearest to a pin
proc outside_point {inst x y} {
    set box [$inst getBBox]
    set step [ord::microns_to_dbu 2.5]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side 0
    set best [lindex $gaps 0]
    foreach index {1 2 3} {
        if {[lindex $gaps $index] < $best} {
            set best [lindex $gaps $index]
            set side $index
        }
    }
    switch $side {
        0 { return [list [expr {[$box xMin] - $step}] $y] }
        1 { return [list [expr {[$box xMax] + $step}] $y] }
        2 { return [list $x [expr {[$box yMin] - $step}]] }
        3 { return [list $x [expr {[$box yMax] + $step}]] }
    }
}

# Place the channel's driver amid the partitions' clock pins, and one driver
# outside each partition beside its pin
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
set index 0
foreach item $held {
    set iterm [lindex $item 0]
    lassign [$iterm getAvgXY] found x y
    set local [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clkbuf_partition_$index]
    set local_net [odb::dbNet_create $block clk_partition_$index]
    $local_net setSigType CLOCK
    $local setLocation {*}[outside_point [$iterm getInst] $x $y]
    $local setPlacementStatus PLACED
    [$local findITerm A] connect $branch
    [$local findITerm Y] connect $local_net
    $iterm connect $local_net
    incr index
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
    buffer_clock_pin [$driver findITerm A] clkdelay_partitions_$stages [list [expr {int($driver_x)}] [expr {int($driver_y)}]]
    estimate_parasitics -placement
    set arrival [partition_pin_arrival $pins]
}
puts [format "clock: partition pins at %.1f ps after %d delay stages, due at %.1f ps" $arrival $stages $target]

# Delay the rest of the tree at the port where the partitions are late even
# without a chain. Each stage drives whatever else the port's net drives, and
# the lighter port net brings the partitions' pins earlier too.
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
    set arrival [partition_pin_arrival $pins]
}
puts [format "clock: top registers at %.1f ps after %d delay stages at the port, partition registers at %.1f ps" \
    [top_register_arrival] $tree_stages [expr {[partition_pin_arrival $pins] + $partition_latency}]]

# Trunk rules

# Take the tree builder's double-spacing rule off the trunk nets. In the 12 µm
# channels global routing dropped it from them one at a time anyway, and
# started its overflow iterations again after each.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "clock: took the non-default rule off $ruled trunk nets"
