# ============================================================================
# handoff_check.tcl : read-back timing of the hand-off set
# ============================================================================

proc fail { message } {
  puts stderr "HANDOFF CHECK FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set role   [need CHECK_ROLE]
set corner [need CHECK_CORNER]
set dir    [need CHECK_DIR]
set_thread_count [need CHECK_THREADS]

foreach library [need CHECK_LIBS] {
  if { ![file isfile $library] } {
    fail "library $library is missing"
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Figures of one mode
# ----------------------------------------------------------------------------
# An endpoint that check_setup lists counts as unconstrained only if no
# setup-side check ends on it. The reset synchronizers' first stages have a
# max delay and a written hold exception, and check_setup lists them for the
# missing hold check alone.
proc figures { mode } {
  with_output_to_variable gaps { check_setup -verbose }
  set unconstrained {}
  set listing ""
  foreach line [split $gaps \n] {
    if { [regexp {^Warning: There (are|is) [0-9]+ (.*)\.$} $line -> verb what] } {
      set listing $what
      continue
    }
    if { [regexp {^\s+(\S+)$} $line -> name] && [string match "unconstrained endpoint*" $listing] } {
      with_output_to_variable paths { report_checks -to [get_pins $name] -path_delay max -format end }
      if { ![regexp {\((MET|VIOLATED)\)} $paths] } {
        lappend unconstrained $name
      }
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

  # Without common-path credit
  # A plain port delay names no register, so the timer can give no credit
  # between its reference register and the register at the other end. With
  # the credit off on both sides the two sets of constraints must agree.
  set ::sta_crpr_enabled 0
  set setup_plain [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_plain  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set ::sta_crpr_enabled 1

  set gap_lines [lsort [lmap line [split [string trim $gaps] \n] { string trim $line }]]
  return [list $setup $hold $unconstrained $gap_lines $setup_plain $hold_plain]
}

proc record { path mode setup hold unconstrained gap_lines setup_plain hold_plain } {
  set channel [open $path w]
  puts $channel [list $mode $setup $hold $unconstrained $gap_lines $setup_plain $hold_plain]
  close $channel
}

# ----------------------------------------------------------------------------
# Source side: routed database and the project's constraints
# ----------------------------------------------------------------------------
if { $role eq "source" } {
  set mode [need CHECK_MODE]
  read_db [need CHECK_DB]
  read_spef [need CHECK_SPEF]
  set ::clock_tree_built 1
  read_sdc [need CHECK_SDC]
  lassign [figures $mode] setup hold unconstrained gap_lines setup_plain hold_plain
  record [file join $dir source_${mode}_$corner.txt] $mode $setup $hold $unconstrained $gap_lines \
    $setup_plain $hold_plain
  puts [format "source    %-5s %-2s  setup %9.3f ps  hold %9.3f ps  unconstrained %d" \
    $mode $corner $setup $hold [llength $unconstrained]]
  puts [format "source    %-5s %-2s  setup %9.3f ps  hold %9.3f ps  without common-path credit" \
    $mode $corner $setup_plain $hold_plain]
  exit 0
}

# ----------------------------------------------------------------------------
# Hand-off side: netlist, SPEF, plain constraints and Liberty only
# ----------------------------------------------------------------------------
read_verilog [need CHECK_NETLIST]
link_design citrine_ibc

set faults 0
foreach mode [need CHECK_MODES] {
  link_design
  read_spef [need CHECK_SPEF]
  read_sdc [file join [need CHECK_SDC_DIR] citrine_ibc_${mode}_$corner.sdc]
  lassign [figures $mode] setup hold unconstrained gap_lines setup_plain hold_plain

  set source_file [file join $dir source_${mode}_$corner.txt]
  if { ![file isfile $source_file] } {
    fail "$source_file is missing; run the source side first"
  }
  set channel [open $source_file r]
  lassign [read $channel] -> source_setup source_hold source_unconstrained source_gaps \
    source_setup_plain source_hold_plain
  close $channel

  puts [format "hand-off  %-5s %-2s  setup %9.3f ps  hold %9.3f ps  unconstrained %d" \
    $mode $corner $setup $hold [llength $unconstrained]]
  puts [format "hand-off  %-5s %-2s  setup %9.3f ps  hold %9.3f ps  without common-path credit" \
    $mode $corner $setup_plain $hold_plain]
  if { $source_setup_plain eq "" || $source_hold_plain eq "" } {
    fail "$source_file has no figures without common-path credit; run the source side again"
  }
  if { abs($setup_plain - $source_setup_plain) > 1.0 } {
    puts stderr "$mode $corner: setup $setup_plain ps against $source_setup_plain ps from the source constraints, both without common-path credit"
    incr faults
  }
  if { abs($hold_plain - $source_hold_plain) > 1.0 } {
    puts stderr "$mode $corner: hold $hold_plain ps against $source_hold_plain ps from the source constraints, both without common-path credit"
    incr faults
  }

  # With the credit, the plain files may only read worse
  if { $setup > $source_setup + 1.0 } {
    puts stderr "$mode $corner: setup $setup ps is better than $source_setup ps from the source constraints"
    incr faults
  }
  if { $hold > $source_hold + 1.0 } {
    puts stderr "$mode $corner: hold $hold ps is better than $source_hold ps from the source constraints"
    incr faults
  }
  if { [llength $unconstrained] } {
    puts stderr "$mode $corner: unconstrained endpoints [join [lrange $unconstrained 0 9] {, }]"
    incr faults
  }
  if { $gap_lines ne $source_gaps } {
    puts stderr "$mode $corner: check_setup differs from the source constraints"
    incr faults
  }
}
if { $faults } {
  fail "$faults mismatches at $corner"
}
