#!/usr/bin/env tclsh
# ============================================================================
# check_plain_sdc.tcl : SDC readable by any timer
# ============================================================================
#
# tclsh scripts/check_plain_sdc.tcl FILE.sdc ...

# SDC commands, and the object queries and the one Tcl command that
# write_sdc uses inside them
set allowed {
  all_clocks all_inputs all_outputs all_registers create_clock
  create_generated_clock current_design get_cells get_clocks get_lib_cells
  get_lib_pins get_nets get_pins get_ports group_path list set_case_analysis
  set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_drive set_driving_cell set_false_path
  set_fanout_load set_ideal_network set_input_delay set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_capacitance
  set_max_delay set_max_fanout set_max_time_borrow set_max_transition
  set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
  set_output_delay set_port_fanout_number set_propagated_clock
  set_sense set_timing_derate set_units
}

proc record { name args } {
  global counts
  if { [lsearch -exact $args -reference_pin] >= 0 } {
    error "$name counts from a reference pin, which depends on the block's clock tree"
  }
  dict incr counts $name
  return $name
}

if { ![llength $argv] } {
  puts stderr "check_plain_sdc: no file given"
  exit 2
}

set faults 0
foreach path $argv {
  if { ![file isfile $path] } {
    puts stderr "check_plain_sdc: $path is missing"
    incr faults
    continue
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel

  if { [string first /opt/signoff $text] >= 0 } {
    puts stderr "check_plain_sdc: $path names /opt/signoff"
    incr faults
    continue
  }

  # Each file runs in an interpreter that knows the commands above and
  # nothing else, so source, variables and procedures all fail.
  set counts [dict create]
  set interp [interp create -safe]
  foreach command [$interp eval { info commands }] {
    $interp hide $command
  }
  foreach command $allowed {
    $interp alias $command record $command
  }
  set statement ""
  set first 0
  set number 0
  set failed 0
  foreach line [split $text \n] {
    incr number
    if { $statement eq "" } {
      set first $number
    }
    append statement $line \n
    if { ![info complete $statement] } {
      continue
    }
    if { [catch { $interp eval $statement } message] } {
      puts stderr "check_plain_sdc: $path:$first: $message"
      set failed 1
      break
    }
    set statement ""
  }
  if { $failed } {
    incr faults
  } elseif { ![dict exists $counts create_clock] } {
    puts stderr "check_plain_sdc: $path creates no clock"
    incr faults
  } else {
    puts "check_plain_sdc: $path, [tcl::mathop::+ {*}[dict values $counts]] commands, plain"
  }
  interp delete $interp
}

if { $faults } {
  puts "SDC CHECK FAIL"
  exit 1
}
puts "SDC CHECK PASS"
