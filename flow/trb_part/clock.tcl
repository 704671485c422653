# Partition clock tree adjustments

# Upsize the leaf buffers that took SRAM clock pins. On the 52% outline both
# banks of a pilot buffer landed on one BUFx8 leaf with three flops, whose
# clock pins reached 66.5 ps of slew at TT after extraction (limit 60 ps).
# A BUFx16f brings that leaf to about 43 ps.
set memory_leaf_buffer BUFx16f_ASAP7_75t_L
foreach item $detached {
    set net [[lindex $item 0] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^BUFx(\d+)} $master -> strength] && $strength < 16} {
            puts "clock: [$driver getName] $master -> $memory_leaf_buffer for [$net getName]"
            $driver swapMaster [[ord::get_db] findMaster $memory_leaf_buffer]
        }
    }
}
