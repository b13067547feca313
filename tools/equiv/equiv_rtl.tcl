# ============================================================================
# equiv_rtl.tcl : prove the citrine_ibc RTL equal to a frozen RTL
# ============================================================================

array set option {
  -golden  ""
  -rtl     rtl
  -dir     build/verify/equiv_rtl
  -wall    1800
  -gates   as_cells
  -gatesyn gatesyn
  -eqcheck eqcheck
}
foreach {key value} $argv {
  if {![info exists option($key)]} {
    puts stderr "equiv_rtl: unknown option $key"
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

proc rtl_sources {folder} {
  set sources [list [file join $folder citrine_pkg.sv]]
  foreach path [lsort [glob -nocomplain [file join $folder *.sv]]] {
    if {$path ni $sources} {
      lappend sources $path
    }
  }
  return $sources
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach {role folder} [list golden $option(-golden) candidate $option(-rtl)] {
  if {$folder eq "" || ![file isfile [file join $folder citrine_ibc.sv]]} {
    fail "$role RTL folder '$folder' holds no citrine_ibc.sv"
  }
}
if {$option(-gates) ni {as_cells as_enables}} {
  fail "-gates takes as_cells or as_enables, not $option(-gates)"
}

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input one level down.
set work_dir  [real_path $option(-dir)]
set input_dir [file join $work_dir in]
file delete -force $input_dir
file mkdir $input_dir
foreach stale {eqcheck.out eqcheck.log report.json job.yaml outcome.txt certificate check.out} {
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

# ----------------------------------------------------------------------------
# Golden
# ----------------------------------------------------------------------------
# The frozen RTL as gatesyn reads it, in word-level cells
set reference [file join $input_dir golden_ref.v]
set findings  [file join $input_dir golden.findings]
set command [list {*}$option(-gatesyn) ref --top citrine_ibc --ignore-assertions]
foreach library $libraries {
  lappend command --lib $library
}
lappend command --findings $findings -o $reference {*}[rtl_sources $option(-golden)]
if {[catch {exec {*}$command > [file join $work_dir ref.log] 2>@1}]} {
  fail "golden reference not written, see [file join $work_dir ref.log]"
}
if {![file isfile $reference] || ![file isfile $reference.boxes]} {
  fail "golden reference or its box list is missing"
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
  fail "golden reference refused, see $findings"
}
foreach kind {undriven z latch full_case parallel_case} {
  if {[dict exists $kinds $kind]} {
    fail "golden reference has $kind findings, which the job does not allow for, see $findings"
  }
}

# Output bits of the golden, each of which must be a compare point
set channel [open $reference r]
set reference_text [read $channel]
close $channel
set output_bits 0
foreach {match range} [regexp -all -inline -line {^\s*output\s+(\[\d+:\d+\])?\s*\w+\s*;} $reference_text] {
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    incr output_bits [expr {abs($high - $low) + 1}]
  } else {
    incr output_bits
  }
}
if {$output_bits == 0} {
  fail "no outputs found in $reference"
}

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
set candidate [file join $input_dir candidate.gates.v]
set command [list {*}$option(-gatesyn) [file join [file dirname [info script]] lower_rtl.tcl] \
  [real_path $option(-rtl)] $candidate $views_dir]
if {[catch {exec {*}$command > [file join $work_dir lower.log] 2>@1}]} {
  fail "candidate not lowered to gates, see [file join $work_dir lower.log]"
}
if {![file isfile $candidate] || [file size $candidate] == 0} {
  fail "candidate gates $candidate are missing"
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
set optional {}
if {$option(-gates) eq "as_enables"} {
  lappend optional "clock_gates: as_enables"
}

set quoted {}
foreach library $libraries {
  lappend quoted '$library'
}
set channel [open [file join [file dirname [info script]] citrine_ibc_rtl.yaml.in] r]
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
# own budget and say so. A pass leaves its certificate in the folder.
proc run_eqcheck {limit output arguments} {
  set status 0
  if {[catch {exec timeout $limit {*}$::option(-eqcheck) --config job.yaml {*}$arguments > $output 2>@1} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      fail "eqcheck did not start: $message"
    }
  }
  set verdict ""
  set channel [open $output r]
  foreach line [split [read $channel] \n] {
    regexp {Verdict: (.*)$} $line -> verdict
  }
  close $channel
  return [list $status $verdict]
}

set limit [expr {$option(-wall) + 120}]
set output [file join $work_dir eqcheck.out]
set start [clock seconds]
cd $work_dir
lassign [run_eqcheck $limit $output {--keep certificate}] status verdict
set seconds [expr {[clock seconds] - $start}]

set differing {}
set channel [open $output r]
foreach line [split [read $channel] \n] {
  if {[regexp {Found difference for PO: (\S+)} $line -> port]} {
    lappend differing $port
  }
}
close $channel

# Compare points of both designs, none of them left open
package require json
set points {}
set unsettled {}
set outputs_compared 0
set report_path [file join $work_dir report.json]
if {[file isfile $report_path]} {
  set channel [open $report_path r]
  set report [json::json2dict [read $channel]]
  close $channel
  foreach design [dict get $report designs] {
    if {![dict exists $design compare_points]} {
      continue
    }
    set compare [dict get $design compare_points]
    set role [dict get $design role]
    lappend points "$role [dict get $compare collected]"
    foreach key {open agreed_open broken one_sided} {
      if {[dict get $compare $key] != 0} {
        lappend unsettled "$role $key [dict get $compare $key]"
      }
    }
    dict for {key count} [dict get $compare skipped] {
      if {$count != 0} {
        lappend unsettled "$role skipped $key $count"
      }
    }
  }
  if {[dict exists $report counted outputs_compared]} {
    set outputs_compared [dict get $report counted outputs_compared]
  }
}

puts "golden   $option(-golden)"
puts "rtl      $option(-rtl), lowered to gates"
puts "time     $seconds s"
puts "exit     $status"
puts "points   [expr {$points eq {} ? {not reported} : [join $points {, }]}]"
puts "outputs  $outputs_compared of $output_bits compared"
puts "verdict  $verdict"
if {$differing ne {}} {
  puts "differ   [join $differing {, }]"
}

# The outcome in plain words, for scripts outside this folder
set outcomes {0 equivalent 1 different 2 "no answer" 3 "candidate refused" 4 "job refused" 5 "did not run" 124 "out of time"}
set outcome [expr {[dict exists $outcomes $status] ? [dict get $outcomes $status] : "exit $status"}]
set channel [open [file join $work_dir outcome.txt] w]
puts $channel $outcome
close $channel

if {$status != 0 || ![string match "EQUIVALENT (exit 0)*" $verdict]} {
  fail "see $output"
}

# ----------------------------------------------------------------------------
# Pass line
# ----------------------------------------------------------------------------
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

set certificate {^the Lean checker accepted the certificate of mode replace, with registers free \(not paired one to one\)$}
set constants   {^inputs held at constants: scan_en=0$}
set boxes       {^boxes, compared at their pins alone: 8$}
set gates       {^clock_gates: as_enables \(a library clock gate may stand for the enable of its flip-flops\)$}
set allowed [list $certificate $constants $boxes \
  {^the golden powers up in whatever state serves$} \
  {^control_rule: off \(glitches on clocks and resets are not looked for\)$}]
if {$option(-gates) eq "as_enables"} {
  lappend allowed $gates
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
if {[lsearch -regexp $clauses $constants] < 0} {
  fail "the pass line does not name scan_en held at 0"
}
if {[lsearch -regexp $clauses $boxes] < 0} {
  fail "the pass line does not name the eight banks as boxes"
}
if {($option(-gates) eq "as_enables") != ([lsearch -regexp $clauses $gates] >= 0)} {
  fail "the pass line and the job disagree on clock gates taken as enables"
}

# ----------------------------------------------------------------------------
# Points and certificate
# ----------------------------------------------------------------------------
if {$points eq {}} {
  fail "the report gives no compare points"
}
if {$unsettled ne {}} {
  fail "compare points not settled by the proof: [join $unsettled {, }]"
}
if {$outputs_compared != $output_bits} {
  fail "$outputs_compared output bits compared, but the golden has $output_bits"
}
if {![file isdirectory [file join $work_dir certificate]]} {
  fail "the pass left no certificate"
}

# The kept certificate is checked once more on its own, with no search
lassign [run_eqcheck $limit [file join $work_dir check.out] {--check certificate}] check_status check_verdict
if {$check_status != 0 || $check_verdict ne $verdict} {
  fail "the kept certificate did not check again, see [file join $work_dir check.out]"
}
puts "checked  certificate replayed with no search"
puts "EQUIV PASS"
