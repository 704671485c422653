# Extraction of a routed level, shared by the eco and final stages

# Extract the routed database at the one RC corner of the kit. The technology
# LEF gives the cut layers no resistance, so each via takes the platform's
# figure from its setRC.tcl (kOhm there, ohm per cut here), as the sign-off
# extraction sets them too.
proc extract_rc {spef} {
    global platform_dir rcx_rules
    set tech [ord::get_db_tech]
    set source [open $platform_dir/setRC.tcl]
    set cuts 0
    foreach line [split [read $source] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
            [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
            incr cuts
        }
    }
    close $source
    if {$cuts == 0} {
        error "extract_rc: no via resistance in $platform_dir/setRC.tcl"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
