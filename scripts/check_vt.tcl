#!/usr/bin/env tclsh
# Threshold flavour share

set flavour_names {L LVT R RVT SL SLVT SRAM SRAMVT}
set physical_kinds {tap filler decap}

proc read_netlist {path} {
    set channel [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    regsub -all {\(\*.*?\*\)} $text {} text
    return $text
}

# Tap, filler and decap cells carry no logic, so they are counted apart and left
# out of the share. Tie cells drive nets and count as logic.
proc cell_kind {base} {
    switch -regexp -- $base {
        {^TAPCELL} { return tap }
        {^FILLER} { return filler }
        {^DECAP} { return decap }
        default { return logic }
    }
}

if {$argc == 0} {
    puts stderr "usage: check_vt.tcl NETLIST ..."
    exit 2
}

puts "check_vt: SLVT share of logic cells, without tap, filler and decap cells or macros"
set failures 0
foreach path $argv {
    if {![file readable $path]} {
        puts "check_vt: FAIL $path cannot be read"
        incr failures
        continue
    }
    puts "check_vt: reading $path"
    set text [read_netlist $path]

    # Accept flat netlists only
    set modules [regexp -all -inline {\mmodule\s+(?:\\\S+|[A-Za-z_][\w$]*)} $text]
    if {[llength $modules] != 1} {
        puts "check_vt: FAIL $path holds [llength $modules] modules, the check reads one flat module"
        incr failures
        continue
    }

    # Count instances by master. Spare cells count as logic cells, and are
    # also counted apart by their names (spare_gNN_KIND_K).
    array unset count
    array unset macros
    array unset spares
    set unknown {}
    foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
        if {$master in {module macromodule primitive}} continue
        if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour]} {
            if {![dict exists $flavour_names $flavour]} {
                lappend unknown $master
                continue
            }
            incr count([cell_kind $base],$flavour)
            if {[string match spare_g* $name]} {
                incr spares($flavour)
            }
        } else {
            incr macros($master)
        }
    }
    if {[llength $unknown]} {
        puts "check_vt: FAIL $path has cells of no known flavour: [lsort -unique $unknown]"
        incr failures
        continue
    }

    # Print the counts per flavour
    puts [format "check_vt:   %-8s %8s %8s %8s %8s" flavour logic tap filler decap]
    set totals [dict create logic 0 tap 0 filler 0 decap 0]
    foreach {flavour name} $flavour_names {
        set row {}
        foreach kind [list logic {*}$physical_kinds] {
            set number [expr {[info exists count($kind,$flavour)] ? $count($kind,$flavour) : 0}]
            lappend row $number
            dict incr totals $kind $number
        }
        # Show the SRAM flavour only where the netlist uses it
        if {$flavour eq "SRAM" && [tcl::mathop::+ {*}$row] == 0} continue
        puts [format "check_vt:   %-8s %8d %8d %8d %8d" $name {*}$row]
    }
    puts [format "check_vt:   %-8s %8d %8d %8d %8d" total {*}[dict values $totals]]
    if {[array size spares]} {
        set spare_text [join [lmap flavour [lsort [array names spares]] {format "%s %d" [dict get $flavour_names $flavour] $spares($flavour)}] ", "]
        puts "check_vt:   spare cells: [tcl::mathop::+ {*}[lmap flavour [array names spares] {set spares($flavour)}]] ($spare_text), counted as logic above"
    } else {
        puts "check_vt:   spare cells: none"
    }
    foreach master [lsort [array names macros]] {
        puts "check_vt:   macro $master: $macros($master), not a standard cell"
    }

    # Hold SLVT to its share of the logic cells
    set logic [dict get $totals logic]
    set slvt [expr {[info exists count(logic,SL)] ? $count(logic,SL) : 0}]
    if {$logic == 0} {
        puts "check_vt: FAIL $path has no logic cells"
        incr failures
        continue
    }
    set share [expr {100.0 * $slvt / $logic}]
    set slvt_limit 25.0
    set verdict [expr {$share > $slvt_limit ? "FAIL" : "ok  "}]
    set spare_note ""
    if {[array size spares]} {
        set spare_count [tcl::mathop::+ {*}[lmap flavour [array names spares] {set spares($flavour)}]]
        set spare_slvt [expr {[info exists spares(SL)] ? $spares(SL) : 0}]
        set spare_note [format ", %.2f%% without the spare cells" \
            [expr {100.0 * ($slvt - $spare_slvt) / max(1, $logic - $spare_count)}]]
    }
    puts [format "check_vt: %s %s: SLVT %d of %d logic cells (%.2f%%%s), limit %.0f%%" \
        $verdict $path $slvt $logic $share $spare_note $slvt_limit]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

set plural [expr {$argc > 1 ? "s" : ""}]
if {$failures} {
    puts "check_vt: FAIL, $failures of $argc netlist$plural over the SLVT share or unreadable"
    exit 1
}
puts "check_vt: PASS, $argc netlist$plural checked"
