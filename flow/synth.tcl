# Synthesis

yosys -import
source flow/lib/platform.tcl
source flow/$::env(BLOCK)/setup.tcl

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
set netlist $build_dir/1_synth.v

# Read the slow corner's cells and every macro as black boxes, since wrappers
# of macros that sit inside a hardened block are still elaborated
set libs [concat [cell_libs SS] [macro_libs $macro_names]]
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL and keep hardened blocks as black boxes
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design -j $::env(THREADS)]
foreach name $blackboxes {
    lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Drop the parameters that the front end leaves on instances of black boxes.
# The blocks take no parameters, and the netlist reader refuses them on a cell.
foreach name $blackboxes {
    set text [tee -q -s result.string dump $design/t:$name]
    foreach {line parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        setparam -unset $parameter $design/t:$name
    }
}

# Elaborate and flatten. Carry chains map to Kogge-Stone prefix adders, since
# ABC keeps a ripple chain of majority gates that a 16-bit compare cannot afford.
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $design -noabc -extra-map $adder_map -run :fine
synth -top $design -noabc -extra-map $adder_map -run fine:check
chformal -remove
delete t:\$print

# Name each flop after the register it holds
yosys rename -wire
opt -purge

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay, each output loaded with four buffer inputs
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel
set abc_libs {}
foreach lib [cell_libs SS $synth_vt_list] {
    lappend abc_libs -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$abc_libs {*}$dont_use_args \
    -constr $constraint_file -D $clock_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Count cells
tee -q -o $build_dir/reports/synth_stat.txt stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
set all_cells [llength [split [string trim [tee -q -s result.string select -list $design/t:*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list $design/t:DFF*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list $design/t:BUF* $design/t:TIE*]] "\n"]]
set macro_count 0
foreach name [concat $macros $blackboxes] {
    set found [string trim [tee -q -s result.string select -list $design/t:$name]]
    if {$found ne ""} {
        incr macro_count [llength [split $found "\n"]]
    }
}
set summary "synth: $design has $all_cells cells, [expr {$all_cells - $buffers}] without buffers and ties, $flops flops, $macro_count macros or blocks"
puts $summary
set channel [open $build_dir/reports/synth_count.txt w]
puts $channel $summary
close $channel

write_verilog -noattr -noexpr -nohex -nodec $netlist
