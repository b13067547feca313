# ============================================================================
# equiv.tcl : prove a citrine_ibc netlist equal to the RTL or a netlist
# ============================================================================

array set option {
  -netlist ""
  -golden  ""
  -dir     build/verify/equiv
  -hints   ""
  -wall    1800
  -gatesyn gatesyn
  -eqcheck eqcheck
  -scan    auto
  -reset   0
  -rtl     rtl
  -hold    ""
  -registers paired
}
foreach {key value} $argv {
  if {![info exists option($key)]} {
    puts stderr "equiv: unknown option $key"
    exit 2
  }
  set option($key) $value
}

proc fail {message} {
  puts stderr "EQUIV FAIL: $message"
  exit 1
}

proc real_path {path} {
  return [exec realpath -m $path]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set netlist $option(-netlist)
if {$netlist eq "" || ![file isfile $netlist]} {
  fail "netlist '$netlist' is missing"
}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input one level down.
set work_dir  [real_path $option(-dir)]
set input_dir [file join $work_dir in]
file delete -force $input_dir
file mkdir $input_dir
foreach stale {eqcheck.out eqcheck.log report.json job.yaml outcome.txt} {
  file delete -force [file join $work_dir $stale]
}

set views_dir [real_path build/views]
set view_names {
  AO_VT_SS_nldm_211120.lib.gz
  OA_VT_SS_nldm_211120.lib.gz
  INVBUF_VT_SS_nldm_220122.lib.gz
  SIMPLE_VT_SS_nldm_211120.lib.gz
  SEQ_VT_SS_nldm_220123.lib
}
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach name $view_names {
    lappend libraries [file join $views_dir asap7sc7p5t_[string map [list VT $vt] $name]]
  }
}
lappend libraries [file join $views_dir fakeram_256x64.lib]
foreach library $libraries {
  if {![file isfile $library]} {
    fail "restricted view $library is missing"
  }
}

set sources [list $option(-rtl)/citrine_pkg.sv]
foreach path [lsort [glob $option(-rtl)/*.sv]] {
  if {$path ni $sources} {
    lappend sources $path
  }
}

set channel [open $netlist r]
set netlist_text [read $channel]
close $channel

# A stitched netlist holds SDFH scan flops
set scan $option(-scan)
if {$scan eq "auto"} {
  set scan [regexp {\mSDFH[A-Za-z0-9_]*_ASAP7_75t_} $netlist_text]
}

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
# Without -golden the reference is the RTL as gatesyn reads it. With -golden
# it is another netlist, compared register by register.
set reference [file join $input_dir citrine_ibc_ref.v]
if {$option(-golden) eq ""} {
  set findings  [file join $input_dir ref.findings]
  set command [list {*}$option(-gatesyn) ref --top citrine_ibc --ignore-assertions]
  foreach library $libraries {
    lappend command --lib $library
  }
  if {$scan} {
    lappend command --remove-port scan_out
  }
  lappend command --findings $findings -o $reference {*}$sources
  if {[catch {exec {*}$command > [file join $work_dir ref.log] 2>@1}]} {
    fail "reference not written, see [file join $work_dir ref.log]"
  }
  if {![file isfile $reference] || ![file isfile $reference.boxes]} {
    fail "reference or its box list is missing"
  }

  set channel [open $findings r]
  set kinds [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+)\s} $line -> kind]} {
      dict incr kinds $kind
    }
  }
  close $channel
  if {[dict exists $kinds stop]} {
    fail "reference refused, see $findings"
  }
  foreach kind {undriven z latch full_case parallel_case} {
    if {[dict exists $kinds $kind]} {
      fail "reference has $kind findings, which the job does not allow for, see $findings"
    }
  }
} else {
  if {![file isfile $option(-golden)]} {
    fail "golden netlist '$option(-golden)' is missing"
  }
}

# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------
# The chains drive scan_out, which the RTL ties low, so the port is turned
# into a plain wire in each netlist copy and dropped from the reference.
proc scan_out_as_wire {text path} {
  if {![regexp -indices {module\s+citrine_ibc\s*\(([^;]*)\);} $text -> header]} {
    fail "no module header for citrine_ibc in $path"
  }
  lassign $header first last
  set port_list [string range $text $first $last]
  set trimmed [regsub {,\s*scan_out\M|\mscan_out\s*,} $port_list ""]
  if {$trimmed eq $port_list} {
    fail "scan_out is not in the port list of $path"
  }
  set text [string replace $text $first $last $trimmed]
  if {[regsub -all {\moutput(\s+\[7:0\]\s+scan_out\s*;)} $text {wire\1} text] != 1} {
    fail "scan_out is not declared once as an output in $path"
  }
  return $text
}

if {$scan} {
  set netlist_text [scan_out_as_wire $netlist_text $netlist]
}
set channel [open [file join $input_dir citrine_ibc.v] w]
puts -nonewline $channel $netlist_text
close $channel

if {$option(-golden) ne ""} {
  set channel [open $option(-golden) r]
  set golden_text [read $channel]
  close $channel
  if {$scan} {
    set golden_text [scan_out_as_wire $golden_text $option(-golden)]
  }
  set channel [open $reference w]
  puts -nonewline $channel $golden_text
  close $channel
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# -hold holds more inputs at constants, as NAME=VALUE words
set held {}
if {$scan} {
  dict set held scan_en 0
}
foreach word $option(-hold) {
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?)=([01])$} $word -> name - value]} {
    fail "-hold takes NAME=0 or NAME=1, not '$word'"
  }
  dict set held $name $value
}
set optional {}
if {[dict size $held]} {
  set pairs {}
  dict for {name value} $held {
    lappend pairs "'$name': $value"
  }
  lappend optional "constants: {[join $pairs {, }]}"
}
if {$option(-registers) ni {paired free}} {
  fail "-registers is paired or free"
}
set free_golden [expr {$option(-golden) ne "" && $option(-registers) eq "free"}]
# With -reset 1 the run starts from both resets held together, which the
# proof of a laid-out netlist against the RTL of release 1.4 needs to find
# its register relation.
if {$option(-reset)} {
  if {$option(-golden) ne "" && !$free_golden} {
    fail "-reset is for a proof with free registers"
  }
  lappend optional "reset: {rst_n: 0, ring_rst_n: 0}" "reset_cycles: 4"
}
if {$option(-hints) ne ""} {
  if {![file isdirectory $option(-hints)]} {
    fail "hint folder $option(-hints) is missing"
  }
  file copy $option(-hints) [file join $input_dir hints]
  lappend optional "hints: \['in/hints'\]"
}

set quoted {}
foreach library $libraries {
  lappend quoted '$library'
}
if {$option(-golden) eq ""} {
  set template_name citrine_ibc.yaml.in
} elseif {$free_golden} {
  set template_name citrine_ibc_netlists.yaml.in
} else {
  set template_name citrine_ibc_paired.yaml.in
}
set channel [open [file join [file dirname [info script]] $template_name] r]
set template [read $channel]
close $channel
set job [string map [list \
  @LIBERTY@  "\[[join $quoted {, }]\]" \
  @OPTIONAL@ [join $optional \n] \
  @WALL@     $option(-wall)] $template]
set channel [open [file join $work_dir job.yaml] w]
puts -nonewline $channel $job
close $channel

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# The outer limit is kept past budget_wall_s, so that eqcheck can end by its
# own budget and say so.
set limit [expr {$option(-wall) + 120}]
set output [file join $work_dir eqcheck.out]
set start [clock seconds]
cd $work_dir
set status 0
if {[catch {exec timeout $limit {*}$option(-eqcheck) --config job.yaml > $output 2>@1} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  } else {
    fail "eqcheck did not start: $message"
  }
}
set seconds [expr {[clock seconds] - $start}]

set channel [open $output r]
set verdict ""
set suspects {}
foreach line [split [read $channel] \n] {
  if {[regexp {Verdict: (.*)$} $line -> text]} {
    set verdict $text
  }
  if {[regexp {diagnosis: suspect: (\S+) } $line -> name]} {
    lappend suspects $name
  }
}
close $channel

# Compare points and, where the registers pair but some differ, how many
package require json
set points {}
set failing 0
set report_path [file join $work_dir report.json]
if {[file isfile $report_path]} {
  set channel [open $report_path r]
  set report [json::json2dict [read $channel]]
  close $channel
  foreach design [dict get $report designs] {
    if {[dict get $design role] eq "golden" && [dict exists $design compare_points collected]} {
      set points [dict get $design compare_points collected]
    }
  }
  if {[dict exists $report diagnosis failing_found]} {
    set failing [dict get $report diagnosis failing_found]
  }
}

# Only cells without pins may be dropped, which after placement are the taps
set physical [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s} $netlist_text]
set golden_physical 0
if {$option(-golden) ne ""} {
  set golden_physical [regexp -all -line {^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s} $golden_text]
}
set dropped 0
set golden_dropped 0
regexp {instances dropped: ([0-9]+) in the golden, ([0-9]+) in the candidate} $verdict -> golden_dropped dropped

puts "netlist  $netlist"
puts "scan     [expr {$scan ? {scan_en held at 0, scan_out dropped} : {none}}]"
puts "time     $seconds s"
puts "exit     $status"
puts "dropped  $dropped cells, $physical of them without logic"
puts "points   [expr {$points eq {} ? {not reported} : $points}]"
puts "verdict  $verdict"

# The outcome in plain words, for scripts outside this folder
set outcomes {0 equivalent 1 different 2 "no answer" 3 "netlist refused" 4 "job refused" 5 "did not run" 124 "out of time"}
set outcome [expr {[dict exists $outcomes $status] ? [dict get $outcomes $status] : "exit $status"}]
if {$status == 0 && ($dropped != $physical || $golden_dropped != $golden_physical)} {
  set outcome "cells dropped"
}

# Register by register, a difference at paired registers ends as no answer,
# because eqcheck then claims one only with a run from power-up that shows
# it. The values that part the registers are in its report.
if {$status == 2 && $option(-golden) ne "" && $failing > 0} {
  set outcome "registers differ"
  puts "differ   $failing register inputs"
  puts "suspects [join $suspects {, }]"
}
set channel [open [file join $work_dir outcome.txt] w]
puts $channel $outcome
close $channel
set channel [open [file join $work_dir suspects.txt] w]
puts $channel [join $suspects \n]
close $channel
# Register inputs that part, with the values of each design
set channel [open [file join $work_dir differ.txt] w]
if {[file isfile $report_path] && [dict exists $report diagnosis failing]} {
  foreach point [dict get $report diagnosis failing] {
    puts $channel "[dict get $point golden] [join [dict get $point values] { }]"
  }
}
close $channel

if {$status != 0 || ![string match "EQUIVALENT (exit 0)*" $verdict]} {
  fail "see $output"
}

# Every assumption that the pass line names must be one that the job asked
# for. Clauses part at semicolons outside parentheses.
set clauses {}
set depth 0
set clause ""
set text [string map {", assuming " "; " "assuming " ""} [regsub {^EQUIVALENT \(exit 0\): } $verdict ""]]
foreach char [split $text ""] {
  if {$char eq "("} { incr depth }
  if {$char eq ")"} { incr depth -1 }
  if {$char eq ";" && $depth == 0} {
    lappend clauses [string trim $clause]
    set clause ""
  } else {
    append clause $char
  }
}
lappend clauses [string trim $clause]

# Taps, fillers and decaps are dropped from a placed netlist, which the
# pass line names; their count is checked against the netlist below.
set boxes {^boxes, compared at their pins alone: 8$}
set constants {^inputs held at constants: }
set physical_cells {^instances dropped: [0-9]+ in the golden, [0-9]+ in the candidate$}
if {$option(-golden) eq "" || $free_golden} {
  set certificate {^the Lean checker accepted the certificate of mode replace, with registers free \(not paired one to one\)$}
  set allowed [list $certificate $constants $boxes $physical_cells \
    {^the golden powers up in whatever state serves$} \
    {^control_rule: off \(glitches on clocks and resets are not looked for\)$}]
  if {$option(-reset)} {
    lappend allowed {^the run starts from a reset, no tick of any clock counted: rst_n=0, ring_rst_n=0, all at once$}
  }
} else {
  set certificate {^the Lean checker accepted the certificate of mode strict, register by register$}
  set allowed [list $certificate $constants $boxes $physical_cells \
    {^control_rule: off \(glitches on clocks and resets that the candidate adds are not looked for\)$} \
    {^polarity: either \(a register may hold the complement of its partner, from power-up on\)$} \
    {^the controls of both designs are plain \(}]
}
if {![regexp $certificate [lindex $clauses 0]]} {
  fail "the pass line names no accepted certificate of the expected mode: [lindex $clauses 0]"
}
foreach clause $clauses {
  set known 0
  foreach pattern $allowed {
    if {[regexp $pattern $clause]} {
      set known 1
    }
  }
  if {!$known} {
    fail "the pass line names an assumption that the job did not ask for: $clause"
  }
  puts "assumes  $clause"
}
# The held inputs that the pass line names must be those of the job
set named {}
set clause_index [lsearch -regexp $clauses $constants]
if {$clause_index >= 0} {
  set list [regsub $constants [lindex $clauses $clause_index] ""]
  foreach item [split $list ","] {
    lappend named [string trim $item]
  }
}
set asked {}
dict for {name value} $held {
  lappend asked "$name=$value"
}
if {[lsort $named] ne [lsort $asked]} {
  fail "the pass line holds [join $named {, }], the job [join $asked {, }]"
}
set reset_clause {^the run starts from a reset}
if {$option(-reset) != [expr {[lsearch -regexp $clauses $reset_clause] >= 0}]} {
  fail "the pass line and the job disagree on the reset"
}
if {[lsearch -regexp $clauses $boxes] < 0} {
  fail "the pass line does not name the eight banks as boxes"
}
if {$dropped != $physical} {
  fail "the proof dropped $dropped cells of the netlist, but it holds $physical taps, fillers and decaps"
}
if {$golden_dropped != $golden_physical} {
  fail "the proof dropped $golden_dropped cells of the golden, but it holds $golden_physical taps, fillers and decaps"
}
puts "EQUIV PASS"
