# ============================================================================
# clock_report.tcl : skew and insertion delay of every clock
# ============================================================================

proc fail { message } {
  puts stderr "CLOCK REPORT FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc say { line } {
  puts $::report $line
  puts $line
}

proc ruled { title } {
  say ""
  say [string repeat = 76]
  say $title
  say [string repeat = 76]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Taken from the environment: CLOCK_CORNERS (such as "slow fast"), and for
# each corner CLOCK_LIBS_<CORNER>; CLOCK_DB, or CLOCK_DEF with CLOCK_LEFS;
# CLOCK_SDC; optional CLOCK_RC (a script of set_layer_rc and set_wire_rc),
# CLOCK_SPEF_<CORNER> and CLOCK_REPORT (the output file).
set corners [need CLOCK_CORNERS]
define_corners {*}$corners
foreach corner $corners {
  foreach library [need CLOCK_LIBS_[string toupper $corner]] {
    if { ![file isfile $library] } {
      fail "library $library is missing"
    }
    read_liberty -corner $corner $library
  }
}

if { [info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne "" } {
  read_db $::env(CLOCK_DB)
} else {
  foreach lef [need CLOCK_LEFS] {
    read_lef $lef
  }
  read_def [need CLOCK_DEF]
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "no design was read"
}

set ::clock_tree_built 1
read_sdc [need CLOCK_SDC]
set_propagated_clock [all_clocks]

if { [info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne "" } {
  source $::env(CLOCK_RC)
}
set spef_read 0
foreach corner $corners {
  set name CLOCK_SPEF_[string toupper $corner]
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    read_spef -corner $corner $::env($name)
    incr spef_read
  }
}
if { $spef_read == 0 } {
  estimate_parasitics -placement
} elseif { $spef_read != [llength $corners] } {
  fail "parasitics given for $spef_read of [llength $corners] corners"
}

set output [expr { [info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "clock_report.txt" }]
set ::report [open $output w]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# A sink is on a tree when the net at its clock pin is driven by a buffer or
# an inverter. A port or any other cell there means that the sinks of that
# net were left without a tree. The tree builder drives a small gated group
# (8 to 9 flops in release 1.4) straight from its clock gate, which is a tree
# of one level as long as the rising slew at every sink stays within the
# tree's slew aim (CLOCK_SLEW_LIMIT, 60 ps, at the worst corner loaded).
set slew_limit [expr { [info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0 }]
set gate_driven {}
set clocks {}
foreach clock [all_clocks] {
  if { [llength [get_property $clock sources]] > 0 } {
    lappend clocks $clock
  }
}
if { [llength $clocks] == 0 } {
  fail "the constraints define no clock with a source"
}

ruled "Trees"
say [format "%-12s %8s %8s %10s %10s" clock sinks macros leaf_nets untreed]
set macro_masters {}
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
    incr macro_count
  }
}
set macro_pins {}
set failures {}
foreach clock $clocks {
  set name  [get_name $clock]
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set macros 0
  foreach pin $sinks {
    if { [get_property [$pin instance] ref_name] in $macro_masters } {
      lappend macro_pins [list $name $pin]
      incr macros
    }
  }
  set untreed 0
  set nets [lsort -unique [lmap net [get_nets -of_objects $sinks] { get_full_name $net }]]
  foreach net_name $nets {
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]] > 0 } {
      incr untreed
      continue
    }
    set cell [get_cells -of_objects $drivers]
    if { [llength [get_pins -of_objects $cell -filter "direction == input"]] != 1 } {
      if { ![string match ICG* [get_property $cell ref_name]] } {
        incr untreed
        continue
      }
      set net_sinks [get_pins -of_objects $net -filter "direction == input"]
      set worst 0.0
      foreach pin $net_sinks {
        set slew [get_property $pin slew_max_rise]
        if { $slew eq "" } {
          fail "no slew at [get_full_name $pin]"
        }
        set worst [expr { max($worst, $slew) }]
      }
      lappend gate_driven [list $name [get_full_name $cell] [llength $net_sinks] $worst]
      if { $worst > $slew_limit } {
        incr untreed
      }
    }
  }
  say [format "%-12s %8d %8d %10d %10d" $name [llength $sinks] $macros [llength $nets] $untreed]
  if { [llength $sinks] == 0 } {
    lappend failures "clock $name reaches no register"
  }
  if { $untreed > 0 } {
    lappend failures "clock $name has $untreed sink nets without a tree"
  }
}
if { [llength $gate_driven] > 0 } {
  say ""
  say "Gated groups driven straight from their clock gate (rising slew at the sinks, ps)"
  say [format "%-10s %-50s %6s %8s" clock gate sinks slew]
  foreach entry $gate_driven {
    lassign $entry clock_name gate count worst
    say [format "%-10s %-50s %6d %8.1f%s" $clock_name $gate $count $worst \
      [expr { $worst > $slew_limit ? "  over $slew_limit" : "" }]]
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Latency is the earliest early and the latest late arrival at register
# clock pins, derates included. Skew is between registers joined by a path,
# with uncertainty and CRPR.
ruled "Insertion delay and skew (ps)"
say [format "%-12s %-8s %10s %10s %10s %12s %12s" clock corner min max spread setup_skew hold_skew]
set register_latency [dict create]
foreach clock $clocks {
  set name [get_name $clock]
  foreach corner $corners {
    with_output_to_variable text [list report_clock_latency -clock $clock -scenes $corner]
    if { ![regexp {(?n)^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $text -> early late] } {
      fail "no latency section for $name at $corner"
    }
    dict set register_latency $name $corner [list $early $late]

    with_output_to_variable setup_text [list report_clock_skew -setup -clock $clock -scenes $corner]
    with_output_to_variable hold_text  [list report_clock_skew -hold -clock $clock -scenes $corner]
    if { ![regexp {([-0-9.]+)\s+setup skew} $setup_text -> setup_skew] } {
      fail "no setup skew section for $name at $corner"
    }
    if { ![regexp {([-0-9.]+)\s+hold skew} $hold_text -> hold_skew] } {
      fail "no hold skew section for $name at $corner"
    }
    say [format "%-12s %-8s %10.1f %10.1f %10.1f %12.1f %12.1f" $name $corner \
      $early $late [expr { $late - $early }] $setup_skew $hold_skew]
  }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Every macro must be clocked from a tree. Its rising-edge arrival is set
# against the register latency of its clock at the same corner.
ruled "Macro clock pins (ps)"
say [format "%-44s %-8s %8s %8s %8s" pin corner early late past_min]
if { $macro_count > 0 && [llength $macro_pins] < $macro_count } {
  lappend failures "[expr { $macro_count - [llength $macro_pins] }] of $macro_count macros have no clocked pin"
}
foreach entry $macro_pins {
  lassign $entry name pin
  foreach corner $corners {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if { ![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      fail "no arrival at [get_full_name $pin] for $name at $corner"
    }
    set register_min [lindex [dict get $register_latency $name $corner] 0]
    say [format "%-44s %-8s %8.1f %8.1f %8.1f" [get_full_name $pin] $corner $early $late \
      [expr { $early - $register_min }]]
  }
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------
# A branch is every register reached from a gate's GCLK through buffers and
# inverters. Arrivals are late rising-edge arrivals, so a branch's skew is
# the spread of its own leaves without the early and late derates. A branch
# without an arrival fails the report, because its registers go untimed: a
# gate held closed does that, and so does OpenSTA with ENA or SE tied high.
ruled "Gated branches (ps)"
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] == 0 } {
  lappend failures "no clock gate (ICG*) in the design"
}
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

proc late_arrival { pin clock corner } {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  if { ![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late] } {
    return ""
  }
  return $late
}

set branches {}
foreach gate $gates {
  set name      [get_full_name $gate]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set gated     [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set clock_names [lsort -unique [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
  if { [llength $clock_names] != 1 } {
    lappend failures "gate $name has [llength $clock_names] clocks at CLK"
    continue
  }
  set leaves {}
  set frontier [list $gated]
  while { [llength $frontier] > 0 } {
    set driver [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if { [dict exists $register_pins [get_full_name $load]] } {
        lappend leaves $load
        continue
      }
      set cell [get_cells -of_objects $load]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if { [llength [get_pins -of_objects $cell -filter "direction == input"]] == 1 && [llength $outputs] == 1 } {
        lappend frontier $outputs
      }
    }
  }
  if { [llength $leaves] == 0 } {
    lappend failures "gate $name drives no register"
    continue
  }
  lappend branches [list $name [lindex $clock_names 0] $clock_pin $leaves]
}

say [format "%-52s %-8s %-8s %6s %8s %8s %8s %8s" gate clock corner flops gate_clk min max skew]
set summary {}
foreach corner $corners {
  set worst_skew ""
  set latest ""
  set flop_count 0
  set timed 0
  foreach branch $branches {
    lassign $branch name clock clock_pin leaves
    set gate_arrival [late_arrival $clock_pin $clock $corner]
    set arrivals {}
    foreach leaf $leaves {
      set arrival [late_arrival $leaf $clock $corner]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
    if { $gate_arrival eq "" || [llength $arrivals] < [llength $leaves] } {
      set missing [expr { [llength $leaves] - [llength $arrivals] }]
      set where [expr { $gate_arrival eq "" ? "CLK" : "$missing registers" }]
      say [format "%-52s %-8s %-8s %6d  untimed: no %s arrival at %s" $name $clock $corner [llength $leaves] $clock $where]
      lappend failures "gate $name: no $clock arrival at $where at $corner"
      continue
    }
    set arrivals [lsort -real $arrivals]
    set early [lindex $arrivals 0]
    set late  [lindex $arrivals end]
    set skew  [expr { $late - $early }]
    incr flop_count [llength $leaves]
    incr timed
    say [format "%-52s %-8s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $name $clock $corner [llength $leaves] \
      $gate_arrival $early $late $skew]
    if { $worst_skew eq "" || $skew > [lindex $worst_skew 0] } {
      set worst_skew [list $skew $name]
    }
    if { $latest eq "" || $late > [lindex $latest 0] } {
      set latest [list $late $name]
    }
  }
  if { $worst_skew ne "" } {
    lappend summary [format "gated branches at %s: %d of %d gates timed, %d flops, worst skew %.1f ps (%s), latest %.1f ps (%s)" \
      $corner $timed [llength $gates] $flop_count {*}$worst_skew {*}$latest]
  }
}
say ""
foreach line $summary {
  say $line
}

close $::report
if { [llength $failures] > 0 } {
  fail [join $failures "; "]
}
puts "CLOCK REPORT PASS: [llength $clocks] clocks, [llength $macro_pins] macro clock pins, [llength $branches] gated branches, $output"
