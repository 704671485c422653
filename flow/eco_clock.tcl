# Routed ECO: clock buffers moved and resized
#
# ECO_CLOCK_MOVES lists a clock tree buffer, x and y in um, for each buffer
# to move. Each gets the master ECO_CLOCK_CELL, is legalized near its new
# place with every other cell locked, and the nets of its pins are routed
# again.
#
# In T18, clkbuf_5_13_0_clk_regs stood at (21.168, 90.990) um, in the row
# that the channel VDD strap's via stacks cross at y 91.1 to 91.4 um, whose
# M6 and M7 pads stand every 5.4 um along the channel. Its net to 18 leaf
# buffers between x 66 and 106 um took 146 um of wire, where T17's route of
# the same net, without those stacks, took 126 um. Its far leaves took a
# 136 ps slew, and their 170 flops came 420 to 438 ps after clk at SS, where
# the rest of the top's flops came at most at 418 ps and the partitions'
# first flops at 329 ps, so the skew across the levels was 109 ps against
# 100. Moved to the middle of the channel's rows, clear of every row of
# stacks, the buffer drives the channel on free M6 tracks. (Moved to the
# centre of its loads, 66 um east, it made them later still: its input wire
# then took 34.5 ps and a 117 ps slew.)

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_IN)
read_corner_views {SS} $macros
mark_dont_use
read_spef -corner SS $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set cell [[ord::get_db] findMaster $::env(ECO_CLOCK_CELL)]
if {$cell eq "NULL"} {
    error "eco: no master $::env(ECO_CLOCK_CELL)"
}
set report [open $build_dir/reports/5_3_clock.txt w]
set snapshot [eco_begin]
set moves $::env(ECO_CLOCK_MOVES)
if {[llength $moves] == 0 || [llength $moves] % 3} {
    error "eco: ECO_CLOCK_MOVES needs a buffer, x and y for each move"
}
foreach {name x_um y_um} $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no clock buffer $name"
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        error "eco: $name drives no clock net"
    }
    lassign [$inst getLocation] x0 y0
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set from [[$inst getMaster] getName]
    $inst setPlacementStatus PLACED
    $inst swapMaster $cell
    $inst setLocation $x $y
    set line [format "%s (%s at %.3f, %.3f um) to %s at %.3f, %.3f um" \
        $name $from [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [$cell getName] $x_um $y_um]
    puts "eco: $line"
    puts $report $line
}
eco_end $snapshot $::env(ECO_OUT)

# Where legalization put them
foreach {name - -} $moves {
    lassign [[$block findInst $name] getLocation] x y
    set line [format "%s legalized at %.3f, %.3f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "eco: $line"
    puts $report $line
}
close $report
