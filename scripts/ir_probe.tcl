# Static drop estimate of a level

# An engineering estimate between runs of the sign-off command, which alone
# judges the drop. It reads a database, takes each instance's power from a
# table (instance, cell, internal, switching, leakage, total in W, as the
# sign-off power check writes it), feeds each net at its block pins and writes
# the voltage of every node. Environment: DB, POWER, OUT, and BLOCK_MW for the
# power of each hardened block, which the table gives as 0.
read_db $::env(DB)

# Set sheet and cut resistances from the platform's RC per um at minimum
# width. The platform gives M8 and M9 none, so they take M7's.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.2675 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# Read the powers
set block [ord::get_db_block]
set channel [open $::env(POWER)]
gets $channel
set matched 0
set missing 0
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        set total [expr {$::env(BLOCK_MW) * 1e-3}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $total
    incr matched
}
close $channel
puts "ir_probe: power on $matched instances, $missing names not in the database"

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(OUT)
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(OUT)/$net.voltage.csv
}
