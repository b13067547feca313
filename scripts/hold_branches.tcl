# ============================================================================
# hold_branches.tcl : hold repair cells by clock branch pair
# ============================================================================

proc fail { message } {
  puts stderr "HOLD BRANCHES FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# HOLD_LIBS_FAST, HOLD_DB, HOLD_SDC, HOLD_SPEF, HOLD_BRANCHES (one line a
# cell) and HOLD_BRANCH_SUMMARY. Hold is read at FF alone, the corner that
# sets the repair.
foreach library [need HOLD_LIBS_FAST] {
  if { ![file isfile $library] } {
    fail "library $library is missing"
  }
  read_liberty $library
}
read_db [need HOLD_DB]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc [need HOLD_SDC]
set_propagated_clock [all_clocks]
read_spef [need HOLD_SPEF]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Clock cells from the port down to a register, nearest the port first
proc clock_chain { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  set cells {}
  if { $inst eq "NULL" } {
    return $cells
  }
  set iterm "NULL"
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" } {
      break
    }
  }
  if { $iterm eq "NULL" } {
    return $cells
  }
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 40 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set cells [linsert $cells 0 [$cell getName]]
    set input [expr { [string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A" }]
    set net [[$cell findITerm $input] getNet]
  }
  return $cells
}

proc gate_of { cells } {
  set gate -
  foreach cell $cells {
    if { [string match ICG* [[[[ord::get_db_block] findInst $cell] getMaster] getName]] } {
      set gate $cell
    }
  }
  return $gate
}

proc clock_pin { inst_name } {
  foreach name {CLK clk} {
    set pin [get_pins -quiet $inst_name/$name]
    if { [llength $pin] == 1 } {
      return $pin
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# One line per repair cell
# ----------------------------------------------------------------------------
# A pair is tree, gate or port at each end, and a gate pair is the same gate
# or another. The common level is the number of clock cells that launch and
# capture share from the port. The data delay leaves out the repair cells on
# the path and their output wires.
set table [open [need HOLD_BRANCHES] w]
puts $table [join {cell area_um2 start end pair launch_gate capture_gate launch_levels
  capture_levels common_levels launch_early_ps capture_late_ps crpr_ps slack_ps
  data_without_repair_ps} "\t"]

set counts  [dict create]
set area_of [dict create]
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match hold* $name] } {
    continue
  }
  incr cells
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1] 0]
  if { $path eq "" } {
    fail "$name lies on no timed path"
  }

  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set launch_pin  [expr { [string first / $start] < 0 ? "" : [clock_pin [file dirname $start]] }]
  set capture_pin [expr { [string first / $end] < 0 ? "" : [clock_pin [file dirname $end]] }]
  set launch_cells  [expr { $launch_pin eq "" ? {} : [clock_chain [file dirname $start]] }]
  set capture_cells [expr { $capture_pin eq "" ? {} : [clock_chain [file dirname $end]] }]
  set launch_gate  [gate_of $launch_cells]
  set capture_gate [gate_of $capture_cells]

  set sides {}
  foreach pin [list $launch_pin $capture_pin] gate [list $launch_gate $capture_gate] {
    lappend sides [expr { $pin eq "" ? "port" : ($gate eq "-" ? "tree" : "gate") }]
  }
  set pair [join $sides >]
  if { $pair eq "gate>gate" } {
    set pair [expr { $launch_gate eq $capture_gate ? "gate>same_gate" : "gate>other_gate" }]
  }
  dict incr counts $pair
  dict set area_of $pair [expr { [dict exists $area_of $pair] ? [dict get $area_of $pair] + $area : $area }]

  set common 0
  foreach a $launch_cells b $capture_cells {
    if { $a ne $b } {
      break
    }
    incr common
  }

  with_output_to_variable text { report_checks -through [get_pins $name/A] -path_delay min -format full_clock_expanded }
  set crpr 0.0
  regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr

  set repair_delay 0.0
  set previous ""
  set in_repair 0
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if { $previous ne "" && $in_repair } {
      set repair_delay [expr { $repair_delay + $time - $previous }]
    }
    set in_repair [string match hold*/* $pin_name]
    set previous $time
  }
  set launch_early [expr { $launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_min_rise] }]
  set capture_late [expr { $capture_pin eq "" ? "-" : [format %.1f [get_property $capture_pin arrival_max_rise]] }]
  set data [expr { [get_property $path arrival] - $launch_early - $repair_delay }]

  puts $table [join [list $name [format %.4f $area] $start $end $pair $launch_gate $capture_gate \
    [llength $launch_cells] [llength $capture_cells] $common \
    [expr { $launch_pin eq "" ? "-" : [format %.1f $launch_early] }] $capture_late $crpr \
    [format %.1f [get_property $path slack]] [format %.1f $data]] "\t"]
}
close $table

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open [need HOLD_BRANCH_SUMMARY] w]
puts $summary [format "%-18s %6s %10s" pair cells area_um2]
foreach pair [lsort [dict keys $counts]] {
  puts $summary [format "%-18s %6d %10.2f" $pair [dict get $counts $pair] [dict get $area_of $pair]]
}
puts $summary [format "%-18s %6d" total $cells]
close $summary

if { $cells == 0 } {
  fail "no hold repair cells (hold*) in the design"
}
puts "hold branches: $cells cells by branch pair"
