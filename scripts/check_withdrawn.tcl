#!/usr/bin/env tclsh
# Withdrawn SRAM check

# Any fakeram family member of the withdrawn 256x64 shape counts, not only the
# kit's own name, so that a renamed copy of the old view is caught too.
set withdrawn {fakeram\w*_256x64}

proc strip_comments {text} {
    regsub -all {/\*([^*]|\*+[^*/])*\*+/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    return $text
}

# Find masters and instances in a Verilog netlist. Each mention of the shape is
# looked at alone, which keeps the scan linear on large netlists.
proc check_verilog {path text} {
    global withdrawn
    set found {}
    if {[string first _256x64 $text] < 0} {
        return $found
    }
    set text [strip_comments $text]
    foreach hit [regexp -all -inline -indices "\\m$withdrawn\\M" $text] {
        lassign $hit first last
        set master [string range $text $first $last]
        set before [string range $text [expr {max(0, $first - 16)}] [expr {$first - 1}]]
        set after [string range $text [expr {$last + 1}] [expr {$last + 400}]]
        if {[regexp {module\s+$} $before]} {
            lappend found "module $master defined"
        } elseif {[regexp {^\s*(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(} $after -> instance]} {
            lappend found "instance $instance of $master"
        }
    }
    return $found
}

# Find masters and components in a DEF
proc check_def {path text} {
    global withdrawn
    set found {}
    if {[string first _256x64 $text] < 0} {
        return $found
    }
    set first [string first "\nCOMPONENTS " $text]
    set last [string first "\nEND COMPONENTS" $text]
    if {$first < 0 || $last < $first} {
        return $found
    }
    set components [string range $text $first $last]
    foreach {match instance master} [regexp -all -inline -line "^\\s*-\\s+(\\S+)\\s+($withdrawn)\\M" $components] {
        lappend found "component $instance of $master"
    }
    return $found
}

if {$argc == 0} {
    puts stderr "usage: check_withdrawn.tcl NETLIST_OR_DEF ..."
    exit 2
}

set failures 0
foreach path $argv {
    if {![file readable $path]} {
        puts "check_withdrawn: FAIL $path cannot be read"
        incr failures
        continue
    }
    set channel [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel

    # Read the file by its kind
    switch -glob -- [regsub {\.gz$} $path {}] {
        *.def { set found [check_def $path $text] }
        *.v - *.sv { set found [check_verilog $path $text] }
        default {
            puts "check_withdrawn: FAIL $path is neither a netlist nor a DEF"
            incr failures
            continue
        }
    }

    if {[llength $found]} {
        foreach item $found {
            puts "check_withdrawn: FAIL $path: $item"
        }
        incr failures
    } else {
        puts "check_withdrawn: ok   $path"
    }
}

if {$failures} {
    puts "check_withdrawn: FAIL, $failures of $argc files hold the withdrawn shape or cannot be read"
    exit 1
}
puts "check_withdrawn: PASS, $argc files checked"
