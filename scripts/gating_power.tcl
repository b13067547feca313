# ============================================================================
# gating_power.tcl : power of every cell from the workload's activity
# ============================================================================

proc fail { message } {
  puts stderr "GATING POWER FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file { name } {
  set path [need $name]
  if { ![file isfile $path] } {
    fail "$name file $path is missing"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Design at TT
# ----------------------------------------------------------------------------
foreach library [need GATING_LIBS] {
  if { ![file isfile $library] } {
    fail "library $library is missing"
  }
  read_liberty $library
}
read_db [need_file GATING_DB]
if { [ord::get_db_block] eq "NULL" } {
  fail "no design was read"
}
read_spef [need_file GATING_SPEF]
read_sdc [need_file GATING_SDC]
set_propagated_clock [all_clocks]
set reference_clock clk

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# One line a net: name, transitions per clk cycle, share of time high
set channel [open [need_file GATING_ACTIVITY] r]
set activity [dict create]
set line_number 0
while { [gets $channel line] >= 0 } {
  incr line_number
  if { [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]] } {
    fail "activity line $line_number can't be parsed: $line"
  }
  dict set activity [lindex $line 0] [lrange $line 1 2]
}
close $channel

# Nets are matched by their plain name, without the escapes that the timer
# puts before brackets.
set annotated 0
set missing {}
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  if { [llength $pins] == 0 && [llength $ports] == 0 } {
    continue
  }
  set name [string map {\\ {}} [get_full_name $net]]
  if { ![dict exists $activity $name] } {
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if { $db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend missing $name
    continue
  }
  lassign [dict get $activity $name] transitions duty
  if { [llength $pins] > 0 } {
    set_power_activity -pins $pins -activity $transitions -duty $duty -clock $reference_clock
  }
  foreach port $ports {
    if { [get_property $port direction] eq "input" } {
      set_power_activity -input_ports $port -activity $transitions -duty $duty -clock $reference_clock
    }
  }
  incr annotated
}
puts "activity: $annotated nets annotated, [llength $missing] missing"
if { [llength $missing] > 0 } {
  fail "no activity for [llength $missing] nets, such as [lrange $missing 0 4]"
}
report_activity_annotation

# ----------------------------------------------------------------------------
# Power by group and by cell
# ----------------------------------------------------------------------------
set out [need GATING_OUT]
file mkdir $out
report_power -digits 4 > $out/power_groups.txt
report_power -digits 4

set cells {}
foreach cell [get_cells *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  set master [get_property $cell ref_name]
  if { [regexp {^(FILLER|TAPCELL|DECAP)} $master] } {
    continue
  }
  lappend cells $cell
}
report_power -instances $cells -digits 6 -format json > $out/power_cells.json

# ----------------------------------------------------------------------------
# Clock pin power of the flops
# ----------------------------------------------------------------------------
# With every other pin of a flop held still, what is left of its power is
# that of its clock pin and its leakage, which a clock gate would save in
# the cycles that it blocks.
set flops [all_registers -edge_triggered -cells]
set still 0
foreach flop $flops {
  foreach pin [get_pins -of_objects $flop] {
    if { [get_property $pin is_clock] || [get_property $pin direction] eq "internal" } {
      continue
    }
    set_power_activity -pins $pin -activity 0 -duty 0 -clock $reference_clock
    incr still
  }
}
report_power -instances $flops -digits 6 -format json > $out/power_clock_pins.json
puts "GATING POWER PASS: [llength $cells] cells, [llength $flops] flops, $still flop pins held still"
