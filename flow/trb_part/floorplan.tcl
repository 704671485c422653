# Partition floorplan

source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/trb_part/setup.tcl

# Read the netlist
read_views SS $macros
read_verilog $build_dir/1_synth.v
link_design $design

# Swap in scan flops before any cell is placed
replace_scan_flops scan_en

# Die, core and rows. The core is inset by one row, which keeps the outer rails
# and their vias inside the die.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the pilot banks flush with the north edge of the core, as two facing
# pairs, one pair per pilot buffer. The west bank of each pair is mirrored so
# that the pins of both banks face the channel between them. The banks sit on
# the M4 track grid of their pins, which can leave them up to 48 nm low.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        dict lappend banks [regsub {\.[^.]+\.[^.]+$} [$inst getName] {}] [$inst getName]
    }
}
if {[dict size $banks] != 2 || [llength [concat {*}[dict values $banks]]] != 4} {
    error "floorplan: expected two pilot buffers of two banks, found $banks"
}
set bank_master [[ord::get_db] findMaster fakeram7_128x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_y [expr {floor(($die_height - $core_margin_y - $bank_height) / 0.048) * 0.048}]
set pair_index 0
foreach buffer [lsort -dictionary [dict keys $banks]] {
    lassign [lsort -dictionary [dict get $banks $buffer]] west_bank east_bank
    set center [expr {$die_width * (2 * $pair_index + 1) / 4.0}]
    set west_x [expr {round(($center - $bank_channel / 2 - $bank_width) / 0.054) * 0.054}]
    set east_x [expr {round(($center + $bank_channel / 2) / 0.054) * 0.054}]
    place_macro -macro_name $west_bank -location [list $west_x $bank_y] -orientation MY
    place_macro -macro_name $east_bank -location [list $east_x $bank_y] -orientation R0
    puts "floorplan: $buffer banks at x $west_x (MY) and $east_x (R0), y $bank_y"
    incr pair_index
}

# Cut rows around the banks and add taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: samples west, symbols east, and the loop, control, clock, reset and
# scan pins on the south edge around the clock pin in the middle
set west_pins [get_ports {s_tdata* s_tvalid s_tuser}]
set east_pins [get_ports {m_tdata* m_tvalid}]
set south_pins [get_ports {est_* ph_* ctl_* rst_n scan_*}]
set middle [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle 0] -pin_size {0.024 0.084} -force_to_die_boundary
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 45}]-[expr {$middle + 45}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Power grid: M1 and M2 rails, M5 straps over the whole area and every bank,
# with the M5 straps as the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

count_instances floorplan
write_db $build_dir/2_floorplan.odb
