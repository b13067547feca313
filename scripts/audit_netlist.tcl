#!/usr/bin/env tclsh
# ============================================================================
# audit_netlist.tcl : netlist audit against the restricted cell list
# ============================================================================
#
# tclsh scripts/audit_netlist.tcl NETLIST.v ?-views DIR? ?-top NAME?
#                                 ?-macro CELL ...? ?-max_slvt PERCENT?
#                                 ?-report FILE?

proc fail {message} {
    puts stderr "audit_netlist: ERROR: $message"
    puts "AUDIT FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set netlist ""
set views_dir build/views
set top ""
set macros {}
set max_slvt 35.0
set report_path ""

for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -views    { set views_dir [lindex $argv [incr i]] }
        -top      { set top [lindex $argv [incr i]] }
        -macro    { lappend macros [lindex $argv [incr i]] }
        -max_slvt { set max_slvt [lindex $argv [incr i]] }
        -report   { set report_path [lindex $argv [incr i]] }
        default {
            if {[string match -* $word] || $netlist ne ""} { fail "unexpected argument '$word'" }
            set netlist $word
        }
    }
}
if {$netlist eq ""} { fail "no netlist given" }
if {![llength $macros]} { set macros {fakeram_256x64} }

# ----------------------------------------------------------------------------
# Cell list from the restricted views
# ----------------------------------------------------------------------------
proc read_lines {path} {
    if {![file isfile $path]} { fail "$path is missing; build the restricted views first" }
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

set cell_vt [dict create]
set cell_reasons [dict create]
set removed [dict create]
foreach line [read_lines [file join $views_dir cells.tsv]] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} { fail "cells.tsv: cannot read line '$line'" }
    dict set cell_vt [lindex $fields 0] [lindex $fields 1]
    dict set cell_reasons [lindex $fields 0] [split [lindex $fields 6] ,]
}
foreach line [read_lines [file join $views_dir removed_cells.txt]] {
    if {$line eq ""} continue
    if {![dict exists $cell_vt $line]} { fail "removed_cells.txt names $line, which cells.tsv lacks" }
    dict set removed $line 1
}
if {![dict size $cell_vt]} { fail "cells.tsv lists no cell" }

# Taps, fillers and decaps have no Liberty view and stay outside the share.
proc is_physical {cell} {
    regexp {^(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)$} $cell
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set channel [open $netlist r]
set text [read $channel]
close $channel

# Escaped names may hold any character, so they are blanked before the text
# is cut into statements.
regsub -all {\\[^ \t\n]+} $text {ESCAPED} text
regsub -all {/\*.*?\*/} $text { } text
regsub -all {//[^\n]*} $text { } text
regsub -all {\(\*.*?\*\)} $text { } text

set declarations {input output inout wire reg tri supply0 supply1 assign parameter localparam genvar defparam}
set modules [dict create]
set chunks [split [string map {endmodule \x01} $text] \x01]
if {[string trim [lindex $chunks end]] ne ""} { fail "$netlist ends inside a module" }
foreach chunk [lrange $chunks 0 end-1] {
    if {![regexp -indices {\mmodule\s+([A-Za-z_][A-Za-z0-9_$]*)} $chunk whole name_range]} {
        fail "endmodule without module in $netlist"
    }
    set name [string range $chunk {*}$name_range]
    set body [string range $chunk [lindex $whole 1]+1 end]
    if {[dict exists $modules $name]} { fail "module $name is defined twice" }
    set counts [dict create]
    # the first statement is the module header
    foreach statement [lrange [split $body ";"] 1 end] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)} $statement -> keyword]} {
            fail "module $name: cannot read statement '[string range $statement 0 60]'"
        }
        if {$keyword in $declarations} continue
        dict incr counts $keyword
    }
    dict set modules $name $counts
}
if {![dict size $modules]} { fail "$netlist holds no module" }

if {$top eq ""} {
    set children {}
    dict for {name counts} $modules {
        foreach type [dict keys $counts] {
            if {[dict exists $modules $type]} { lappend children $type }
        }
    }
    set roots {}
    foreach name [dict keys $modules] {
        if {$name ni $children} { lappend roots $name }
    }
    if {[llength $roots] != 1} { fail "cannot tell the top among [join $roots {, }]; give -top" }
    set top [lindex $roots 0]
}
if {![dict exists $modules $top]} { fail "top $top is not in $netlist" }

# leaf cells of a module, with its submodules expanded
proc leaf_counts {name depth} {
    global modules
    if {$depth > 64} { fail "module $name instantiates itself" }
    set leaves [dict create]
    dict for {type count} [dict get $modules $name] {
        if {[dict exists $modules $type]} {
            dict for {leaf inner} [leaf_counts $type [expr {$depth + 1}]] {
                dict incr leaves $leaf [expr {$count * $inner}]
            }
        } else {
            dict incr leaves $type $count
        }
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
set standard 0
set slvt 0
set macro_count 0
set physical 0
set banned [dict create]
set unknown [dict create]
set by_vt [dict create LVT 0 RVT 0 SLVT 0]
set by_rule [dict create below_half_drive 0 and_or_invert_over_four_inputs 0 slvt_sequential 0]

dict for {cell count} [leaf_counts $top 0] {
    if {$cell in $macros} {
        incr macro_count $count
    } elseif {[is_physical $cell]} {
        incr physical $count
    } elseif {[dict exists $cell_vt $cell]} {
        incr standard $count
        dict incr by_vt [dict get $cell_vt $cell] $count
        if {[dict get $cell_vt $cell] eq "SLVT"} { incr slvt $count }
        if {[dict exists $removed $cell]} {
            dict set banned $cell $count
            foreach rule [dict get $cell_reasons $cell] { dict incr by_rule $rule $count }
        }
    } else {
        dict set unknown $cell $count
    }
}

set share [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]

set lines {}
lappend lines "audit_netlist: $netlist (top $top)"
lappend lines [format "  %-40s %8d" "standard-cell instances" $standard]
dict for {vt count} $by_vt {
    lappend lines [format "    %-38s %8d  %6.2f %%" "$vt instances" $count [expr {$standard ? 100.0 * $count / $standard : 0.0}]]
}
lappend lines [format "  %-40s %8d" "SLVT instances" $slvt]
lappend lines [format "  %-40s %8.2f %%  (limit %.1f %%)" "SLVT share" $share $max_slvt]
lappend lines [format "  %-40s %8d" "macro instances (not in share)" $macro_count]
lappend lines [format "  %-40s %8d" "physical-only (not in share)" $physical]
lappend lines [format "  %-40s %8d" "banned instances" [tcl::mathop::+ 0 {*}[dict values $banned]]]
dict for {rule count} $by_rule {
    lappend lines [format "    %-38s %8d" "rule $rule" $count]
}
dict for {cell count} $banned {
    lappend lines [format "    %-38s %8d" $cell $count]
}
dict for {cell count} $unknown {
    lappend lines [format "    unknown cell %-25s %8d" $cell $count]
}
puts [join $lines \n]

set faults {}
if {$standard == 0} { lappend faults "no standard-cell instance found" }
if {[dict size $banned]} { lappend faults "[dict size $banned] banned cell types instantiated" }
if {[dict size $unknown]} { lappend faults "[dict size $unknown] cell types in no restricted view" }
if {$share > $max_slvt} { lappend faults [format "SLVT share %.2f %% over %.1f %%" $share $max_slvt] }

set verdict [expr {[llength $faults] ? "AUDIT FAIL" : "AUDIT PASS"}]
if {$report_path ne ""} {
    set channel [open $report_path w]
    puts $channel [join $lines \n]
    foreach fault $faults { puts $channel "  fault: $fault" }
    puts $channel $verdict
    close $channel
}

foreach fault $faults { puts stderr "audit_netlist: $fault" }
puts $verdict
exit [expr {[llength $faults] ? 1 : 0}]
