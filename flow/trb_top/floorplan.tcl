# Top level floorplan

source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/outline.tcl
source flow/trb_top/setup.tcl

# Read the netlist with the partition's abstract
read_views SS $macros [block_lefs] [block_libs SS]
read_verilog $build_dir/1_synth.v
link_design $design

# Swap in scan flops before any cell is placed
replace_scan_flops scan_en

# Size the die from the partition
set db [ord::get_db]
set part_master [$db findMaster $partition]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set outline [top_outline $part_width $part_height $channel_max]
dict with outline {}
set west_column_x $west_x
set east_column_x $east_x
puts "floorplan: die $die_width x $die_height um, partitions at x $west_column_x and $east_column_x"

# Die, core and rows. The partitions stand flush with the die edges, so the
# core is the die, and the rows on the die's edges are removed to keep the
# outer rails and their vias inside it.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site
set block [ord::get_db_block]
set die_top [ord::microns_to_dbu $die_height]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] + [ord::microns_to_dbu 0.27] > $die_top} {
        odb::dbRow_destroy $row
    }
}
source $platform_dir/openRoad/make_tracks.tcl

# Place the partitions: u_part0 and u_part1 in R0 on the north edge, u_part2
# and u_part3 in MX on the south edge, so that every south edge faces the
# central channel
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition && [regexp {u_part([0-3])$} [$inst getName] -> index]} {
        dict set parts $index [$inst getName]
    }
}
if {[dict size $parts] != 4} {
    error "floorplan: expected u_part0 to u_part3, found [dict values $parts]"
}
place_macro -macro_name [dict get $parts 0] -location [list $west_column_x $north_y] -orientation R0
place_macro -macro_name [dict get $parts 1] -location [list $east_column_x $north_y] -orientation R0
place_macro -macro_name [dict get $parts 2] -location [list $west_column_x 0] -orientation MX
place_macro -macro_name [dict get $parts 3] -location [list $east_column_x 0] -orientation MX

# Place the deskew register files in the east strip, pins facing west,
# subcarrier 0 at the top, below room for the tuning logic
set regfiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend regfiles [$inst getName]
    }
}
set regfiles [lsort -dictionary $regfiles]
if {[llength $regfiles] != 8} {
    error "floorplan: expected eight deskew register files, found [llength $regfiles]"
}
set regfile_master [$db findMaster fakeregfile_32x46]
set regfile_width [ord::dbu_to_microns [$regfile_master getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile_master getHeight]]
set regfile_x [expr {round(($die_width - $strip_width + $regfile_logic_width) / 0.054) * 0.054}]

# Stack the register files halo to halo in two groups of four, north and
# south of the central channel, so that the symbol bus reaches the east pins
# through the channel's mouth. With one column of eight, u_deskew4 stood
# across the mouth and global routing overflowed M6 over it (T10). Rows
# between files were fed only by short M5 straps that pdngen could not repair
# (PDN-0179), hence no gap but the halos.
set regfile_gap [expr {2 * $macro_halo}]
set group_height [expr {4 * $regfile_height + 3 * $regfile_gap}]

# Keep both groups clear of the VDD M8 straps on the channel's edges, which
# pdngen cuts near a macro grid. Cut there, they left the mouth's VDD rails
# fed from 10 um away, 17.9 mV below the supply (probe on P10). A strap still
# stopped 1 um beyond the halo, and 3 um let both run to the east edge.
set landings [supply_landings $part_width $part_height $channel_max]
set m8_pitch [dict get $landings pitch]
set m8_first [expr {$part_height / 2 - floor(($part_height / 2 - $supply_strap_width) / $m8_pitch) * $m8_pitch}]
set m8_offset [expr {$m8_first - $supply_strap_width / 2}]
set south_top [ord::dbu_to_microns [[[$block findInst [dict get $parts 2]] getBBox] yMax]]
set vdd_south [expr {$m8_offset + $m8_pitch / 2 + round(($south_top - $m8_offset - $m8_pitch / 2) / $m8_pitch) * $m8_pitch}]
set vdd_north [expr {$m8_offset + $m8_pitch / 2 + round(($north_y - $m8_offset - $m8_pitch / 2) / $m8_pitch) * $m8_pitch}]
set clearance [expr {$supply_strap_width / 2 + $macro_halo + 3.0}]
set south_group_top [expr {round(($vdd_south - $clearance) / 0.001) * 0.001}]
set north_group_bottom [expr {round(($vdd_north + $clearance) / 0.001) * 0.001}]
if {$north_group_bottom + $group_height > $die_height - 12.0} {
    error "floorplan: the north register files leave under 12 um for the tuning logic"
}
set index 0
foreach name $regfiles {
    if {$index < 4} {
        set y [expr {$north_group_bottom + (3 - $index) * ($regfile_height + $regfile_gap)}]
    } else {
        set y [expr {$south_group_top - $regfile_height - ($index - 4) * ($regfile_height + $regfile_gap)}]
    }
    place_macro -macro_name $name -location [list $regfile_x $y] -orientation R0
    incr index
}
puts [format "floorplan: register files from %.3f to %.3f and from %.3f to %.3f um" \
    [expr {$south_group_top - $group_height}] $south_group_top $north_group_bottom [expr {$north_group_bottom + $group_height}]]

# Cut rows around the macros, remove the slivers left between the register
# files and the east die edge, and add taps. pdngen would feed each sliver's
# rails by a strap of its own at the die edge, where the M3 and M4 pads of its
# via stacks shorted the symbol pins (T6's last routing violations). Rows stop
# two rows further from the macros' north and south edges than the halo, as
# the channels' M5 straps end at the halo and could not reach the outermost
# rails with a via (T8's worst drop, 230 mV, was on those rails).
set row_height 0.27
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + 2 * $row_height}]
set sliver_max [ord::microns_to_dbu 2.0]
set slivers 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $sliver_max} {
        odb::dbRow_destroy $row
        incr slivers
    }
}
puts "floorplan: removed $slivers row segments under 2 um wide"
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: samples west, symbols east, clock, reset and scan on the north edge of
# the central channel with clk in the middle, and refclk and the tuning port
# on the north edge of the east strip
set channel_west [expr {$west_column_x + $part_width}]
set middle [expr {0.012 + round((($channel_west + $east_column_x) / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $die_height] \
    -pin_size {0.024 0.084} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {rst_n scan_*}] \
    -region top:[expr {$channel_west + 0.5}]-[expr {$east_column_x - 0.5}]
set_io_pin_constraint -pin_names [get_ports {refclk ref_rst_n tune_*}] \
    -region top:[expr {$east_column_x + $part_width + 0.5}]-[expr {$die_width - 0.5}]
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1

# Power grid: M1 and M2 rails and M5 straps in the channels, M8 and M9
# straps over the whole die with the M9 straps as supply pins. The partitions'
# M5 supply pins and the register files' M4 pins are joined from above. The via
# stacks take wider cut pitches than pdngen's, whose V6 and V8 arrays break the
# deck's cut spacing. The stacks down to M5 are cut to four rows, since a stack
# the full height of an M8 strap walls off every M6 track under it, and global
# routing then overflowed along each strap over the partitions.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins

# Place one M5 pair in the middle of the rows between the east partitions and
# the register files, which no other strap reaches
set m5_pitch 5.4
set m5_pair 0.312
set band_west [expr {$east_column_x + $part_width + $macro_halo}]
set band_east [expr {$regfile_x - $macro_halo}]
set m5_offset [expr {fmod(($band_west + $band_east - $m5_pair) / 2, $m5_pitch)}]
set m5_offset [expr {round($m5_offset / 0.002) * 0.002}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# Place one more M5 pair 1.4 um from the east edge. The mouth's output
# buffers sit at the symbol pins, 4.5 um beyond the last pair of the pattern.
# Two more pairs between them carry the mouth's VSS current to the one VSS
# M8 strap that crosses the mouth (T11: 8.56 mV at the mouth's south end).
set edge_offset [expr {round(($die_width - 1.4 - $m5_pair) / 0.002) * 0.002}]
foreach back {0 1.4 5.4} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
        -offset [expr {$edge_offset - $back}] -number_of_straps 1
}

# Place one more M5 pair in the west strip 0.4 um short of the west
# partitions' halo. The pattern's last pair there stands at 7.3 um, and the
# repeaters between it and the halo, fed along the rails, dropped VDD by
# 7.02 mV (T13: 1.0034% at wire7191, x = 10.26 um).
set west_offset [expr {round(($west_column_x - $macro_halo - 0.4 - $m5_pair) / 0.002) * 0.002}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset $west_offset -number_of_straps 1

# Lay the M8 straps where the partitions' supply pins stand: VSS on each
# partition's centre line and VDD half a pitch off, alternating
add_pdn_stripe -grid core -layer M8 -width $supply_strap_width -spacing [expr {$m8_pitch / 2 - $supply_strap_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with GROUND

# Centre an M9 pair over the register files
set m9_pitch 21.6
set m9_offset [expr {fmod($regfile_x + $regfile_width / 2 - 2.6, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch $m9_pitch -offset $m9_offset
puts [format "floorplan: M5 offset %.3f, M8 pitch %.3f from %.3f, M9 offset %.3f um" \
    $m5_offset $m8_pitch $m8_first $m9_offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core grid's M5 straps stop a halo short of the partitions' north and
# south edges. Ending 0.1 um from the edge, they stood in line with the
# partitions' M5 pins there, and the top's wires to those pins shorted them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
    -halo [list 0 $macro_halo 0 $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

# Give each register file a mesh of its own. Each draws about 8 mA through
# M4 pins across its width, which the channel's M5 straps and an M8 strap
# every 5 um fed with up to 141 mV of drop (T8). Its stacks to M8 are cut to
# four rows, since a full stack's M6 pad broke the 640 nm maximum width of
# M6 (M6.W.2, T11).
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_32x46 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M8 -width 1.0 -spacing 1.16 -pitch 4.32 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid regfiles -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# With CHANNEL_VDD_STRAP = 1, lay one more VDD M8 strap over the row
# channel's southern rows, with the via stacks of the channel's VSS strap on
# each VDD M5 strap and M9 strap that it crosses. The pattern's VDD strap on
# the channel's south edge lies over u_part2's edge and halo, which the
# channel's M5 straps do not reach, so without it the channel's VDD rails are
# fed from the strap on its north edge alone, 9 um from the southern rails
# (T17: 9.29 mV, 1.33%, there; the same database with this strap added read
# 3.82 mV at worst in the channel). pdngen placed no strap for a second M8
# stripe of the core grid, whatever its offset, so the strap is drawn here.
if {[info exists ::env(CHANNEL_VDD_STRAP)] && $::env(CHANNEL_VDD_STRAP)} {
    # The lowest row above u_part2 and across its width
    set channel_bottom {}
    set part_box [[$block findInst [dict get $parts 2]] getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$part_box xMin] || [$box xMin] >= [$part_box xMax]} continue
        if {[$box yMin] > [$part_box yMax] && ($channel_bottom eq "" || [$box yMin] < $channel_bottom)} {
            set channel_bottom [$box yMin]
        }
    }
    if {$channel_bottom eq ""} {
        error "floorplan: no row above u_part2 for the channel's VDD strap"
    }
    set strap_top [expr {$channel_bottom + [ord::microns_to_dbu $supply_strap_width]}]
    set strap_y [expr {($channel_bottom + $strap_top) / 2}]

    # The VSS strap over the channel, and the vias of its stacks by their
    # bottom layer
    set vss_strap {}
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"
                && [$box yMin] > [$part_box yMax] && [$box yMax] < [ord::microns_to_dbu $north_y]} {
                set vss_strap $box
            }
        }
    }
    if {$vss_strap eq "" || [$vss_strap yMin] < $strap_top + [ord::microns_to_dbu 1.0]} {
        error "floorplan: no VSS M8 strap in the channel at least 1 um above its VDD strap"
    }
    set stack {}
    foreach swire [[$block findNet VSS] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box yMin] < [$vss_strap yMin] || [$box yMax] > [$vss_strap yMax]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} continue
            set bottom [[$via getBottomLayer] getName]
            if {$bottom in {M5 M6 M7 M8} && ![dict exists $stack $bottom]} {
                dict set stack $bottom $via
            }
        }
    }
    if {[lsort [dict keys $stack]] ne {M5 M6 M7 M8}} {
        error "floorplan: the channel's VSS strap has no via stack from M5 to M9 to copy ([dict keys $stack])"
    }

    set net [$block findNet VDD]
    set wire [odb::dbSWire_create $net ROUTED]
    set die_right [[$block getDieArea] xMax]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M8] 0 $channel_bottom $die_right $strap_top STRIPE
    set reach [ord::microns_to_dbu 0.2]
    set m5_stacks 0
    set m9_vias 0
    foreach swire [$net getSWires] {
        if {$swire eq $wire} continue
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$layer eq "M5" && [$box yMin] <= $strap_y - $reach && [$box yMax] >= $strap_y + $reach} {
                foreach bottom {M5 M6 M7} {
                    odb::dbSBox_create $wire [dict get $stack $bottom] $x $strap_y STRIPE
                }
                incr m5_stacks
            } elseif {$layer eq "M9" && [$box yMin] <= $channel_bottom && [$box yMax] >= $strap_top} {
                odb::dbSBox_create $wire [dict get $stack M8] $x $strap_y STRIPE
                incr m9_vias
            }
        }
    }
    if {$m5_stacks == 0 || $m9_vias == 0} {
        error "floorplan: the channel's VDD strap reaches $m5_stacks M5 straps and $m9_vias M9 straps"
    }
    puts [format "floorplan: channel VDD strap on M8 from %.3f um, stacks to %d M5 straps and %d M9 straps" \
        [ord::dbu_to_microns $channel_bottom] $m5_stacks $m9_vias]
}

# Every rail and pin must reach the straps
foreach net {VDD VSS} {
    check_power_grid -net $net
}

count_instances floorplan
write_db $build_dir/2_floorplan.odb
