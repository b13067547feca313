#!/usr/bin/env tclsh
# ============================================================================
# view_rules.tcl : rules and removals of the restricted views
# ============================================================================
#
# tclsh scripts/view_rules.tcl VIEWS_DIR OUTPUT

proc fail {message} {
    puts stderr "view_rules: ERROR: $message"
    exit 1
}

if {[llength $argv] != 2} { fail "give the views folder and the output file" }
lassign $argv views_dir output

# The rules of restricted_views.tcl, by the reason that it writes
set rules {
    below_half_drive               "drive strength below 0.5"
    and_or_invert_over_four_inputs "AOI or OAI gate with more than four inputs"
    slvt_sequential                "SLVT flip-flop, scan flop, clock gate or latch"
}

proc read_table {path} {
    if {![file isfile $path]} { fail "$path is missing; build the restricted views first" }
    set channel [open $path r]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

# ----------------------------------------------------------------------------
# Cell types by rule
# ----------------------------------------------------------------------------
set types [dict create]
set kept 0
set removed 0
foreach row [read_table [file join $views_dir cells.tsv]] {
    lassign $row name vt class inputs drive verdict reasons
    if {$verdict eq "kept"} {
        incr kept
        continue
    }
    incr removed
    foreach reason [split $reasons ,] {
        if {![dict exists $rules $reason]} { fail "cells.tsv gives the reason '$reason', which has no rule here" }
        dict incr types $reason
    }
}

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Restricted Liberty views of citrine_ibc, made by restricted_views.tcl"
lappend lines ""
lappend lines "Rules: a cell is removed when any of them applies."
lappend lines ""
lappend lines [format "  %-32s %-48s %s" rule "removes" "cell types"]
dict for {reason text} $rules {
    set count [expr {[dict exists $types $reason] ? [dict get $types $reason] : 0}]
    lappend lines [format "  %-32s %-48s %10d" $reason $text $count]
}
lappend lines ""
lappend lines "Cell types: $kept kept, $removed removed (a cell may meet several rules)."
lappend lines ""
lappend lines "Cells removed from each library:"
lappend lines ""
lappend lines [format "  %-48s %6s %8s" library cells removed]
foreach row [read_table [file join $views_dir manifest.tsv]] {
    lassign $row file cells count
    lappend lines [format "  %-48s %6d %8d" $file $cells $count]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "view_rules: $removed of [expr {$kept + $removed}] cell types removed, list in $output"
