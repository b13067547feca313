# ============================================================================
# handoff_sdc.tcl : plain mode constraints of one corner
# ============================================================================

proc fail { message } {
  puts stderr "HANDOFF SDC FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set_thread_count [need HANDOFF_THREADS]
foreach library [need HANDOFF_LIBS] {
  if { ![file isfile $library] } {
    fail "library $library is missing"
  }
  read_liberty $library
}
read_db [need HANDOFF_DB]
read_spef [need HANDOFF_SPEF]

# Read with the tree built, as the layout flow does after the clock tree, so
# that the port budgets take their reference pins at this corner.
set ::clock_tree_built 1
read_sdc [need HANDOFF_SDC]

set written [need HANDOFF_SDC_OUT].full
write_sdc -digits 4 $written

# ----------------------------------------------------------------------------
# Reference pins to plain delays
# ----------------------------------------------------------------------------
# A port delay with a reference pin counts from the clock arrival at that
# pin: the late arrival for an input's -max, the early one for its -min. An
# output delay is the other way round, because the reference then captures.
# Both arrivals are those of this corner, so the file holds for it alone.
proc arrival_at { pin_name clock } {
  set pin [get_pins $pin_name]
  if { [llength $pin] != 1 } {
    fail "reference pin $pin_name is not one pin"
  }
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    fail "no rising $clock arrival at $pin_name"
  }
  return [list $early $late]
}

set pattern {^(set_(input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set channel [open $written r]
set lines [split [read $channel] \n]
close $channel

set resolved 0
set output_lines {}
foreach line $lines {
  if { [string match "# libraries:*" $line] } {
    continue
  }
  if { [string first -reference_pin $line] < 0 } {
    lappend output_lines $line
    continue
  }
  if { ![regexp $pattern $line -> command direction delay clock side options pin rest] } {
    fail "cannot read '$line'"
  }
  if { [string first -clock_fall $options] >= 0 } {
    fail "falling-edge reference in '$line'"
  }
  lassign [arrival_at $pin $clock] early late
  if { $direction eq "input" } {
    set arrival [expr { $side eq "max" ? $late : $early }]
    set delay [expr { $delay + $arrival }]
  } else {
    set arrival [expr { $side eq "max" ? $early : $late }]
    set delay [expr { $delay - $arrival }]
  }
  lappend output_lines [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" \
    $command $delay $clock $side $options $rest]
  incr resolved
}

set channel [open [need HANDOFF_SDC_OUT] w]
puts -nonewline $channel [join $output_lines \n]
close $channel
file delete $written

puts "handoff sdc: $resolved port delays resolved at [need HANDOFF_CORNER]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
