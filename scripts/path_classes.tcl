# ============================================================================
# path_classes.tcl : worst setup path of each class of the functional mode
# ============================================================================
# A report for planning and run records: it reads one corner of a routed (or
# placed) database in one session, as sign-off does, and sorts the worst path
# into each endpoint of clk by the classes of specification section 12. The
# enable of every clock gate is a class of its own, on either clock, and the
# step fails when a gate has no timed setup or hold check at its enable.
#
# PATHS_LIBS (Liberty of one corner, the SRAM view last), PATHS_DB, PATHS_SPEF
# (optional; without it wires are estimated from the placement), PATHS_OUT,
# PATHS_CORNER (optional, a label). The functional constraints are read with
# the clk period in CLK_PERIOD_PS, as in sign-off.

proc fail { message } {
  puts stderr "PATH CLASSES FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

foreach library [need PATHS_LIBS] {
  if { ![file isfile $library] } {
    fail "library $library is missing"
  }
  read_liberty $library
}
read_db [need PATHS_DB]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne "" } {
  read_spef $::env(PATHS_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Classes, first match wins: {name start-pattern end-pattern}
# ----------------------------------------------------------------------------
# Ports have no '/' in their name. Register names are those of the netlist,
# with the unit path in front. The one-cycle validity decision of
# refmem_validity is combinational inside refmem_issue and ends in the
# bank enables and addresses, and in the token's ok bits.
set classes {
  {port_in_res_ready   {^res_ready$}                 {.}}
  {port_in_other       {^[^/]+$}                     {.}}
  {port_out            {.}                           {^[^/]+$}}
  {sram_out            {u_ram/}                      {.}}
  {sram_in             {.}                           {u_ram/}}
  {validity_to_bank    {.}                           {u_refmem\.u_issue\.bank_}}
  {validity            {.}                           {u_refmem\.u_issue\.v_token}}
  {crossbar            {.}                           {u_crossbar}}
  {lane_adder_tree     {.}                           {g_lane\[\d+\]\.u_lane}}
  {lane_to_pair        {.}                           {u_pair}}
  {cost                {.}                           {u_cost}}
  {ranker              {.}                           {u_rank}}
  {result              {.}                           {u_result}}
  {refmem_other        {.}                           {^u_refmem}}
  {search              {.}                           {^u_search}}
  {ring                {.}                           {^u_ring}}
  {other               {.}                           {.}}
}

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------
# Each gate's enable is timed by the setup and hold arcs of the gate's own
# Liberty to its CLK pin. A path end counts only if it is that check: a path
# delay or a check against another pin at ENA is not the enable's slack.
# An ENA held constant has no check. SE held at 1 keeps the gate open, which
# no functional mode does, and OpenSTA then passes no clock edge through it.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] == 0 } {
  fail "no clock gate (ICG*) in the design"
}

proc gate_check { enable clock_pin path_delay role } {
  set ends [find_timing_paths -path_delay $path_delay -to $enable \
              -group_path_count 16 -endpoint_path_count 16 -slack_max 1e6]
  foreach end $ends {
    if { [$end is_check] && [$end check_role] eq $role
         && [get_full_name [[$end target_clk_path] pin]] eq [get_full_name $clock_pin] } {
      return $end
    }
  }
  return ""
}

set enable_pins  [dict create]
set gate_enables [dict create]
set gate_rows {}
set gate_faults {}
foreach gate $gates {
  set name      [get_full_name $gate]
  set enable    [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set test      [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  dict set enable_pins [get_full_name $enable] $name
  dict set gate_enables $name $enable

  set clock_names [lsort -unique [lmap clock [get_property $clock_pin clocks] { get_name $clock }]]
  set enable_value [sta::pin_sim_logic_value $enable]
  set test_value   [sta::pin_sim_logic_value $test]
  set fault ""
  if { [llength $clock_names] == 0 } {
    set fault "no clock at CLK"
  } elseif { $enable_value ne "X" } {
    set fault "ENA held at $enable_value"
  } elseif { $test_value eq "1" } {
    set fault "SE held at 1"
  }

  set setup_end ""
  set hold_end  ""
  if { $fault eq "" } {
    set setup_end [gate_check $enable $clock_pin max setup]
    set hold_end  [gate_check $enable $clock_pin min hold]
    if { $setup_end eq "" && $hold_end eq "" } {
      set fault "no setup or hold check at ENA"
    } elseif { $setup_end eq "" } {
      set fault "no setup check at ENA"
    } elseif { $hold_end eq "" } {
      set fault "no hold check at ENA"
    }
  }
  if { $fault ne "" } {
    lappend gate_faults "$name: $fault"
    lappend gate_rows [list $name [join $clock_names ,] {} {} "untimed: $fault"]
    continue
  }
  lappend gate_rows [list $name [join $clock_names ,] \
    [sta::time_sta_ui [$setup_end slack]] [sta::time_sta_ui [$hold_end slack]] \
    [get_full_name [$setup_end startpoint]]]
}

# ----------------------------------------------------------------------------
# Classes of the other endpoints
# ----------------------------------------------------------------------------
set worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max 1e6 -to [get_clocks clk]]
if { [llength $paths] == 0 } {
  fail "no setup paths to clk"
}
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end   [get_full_name [$path endpoint]]
  if { [dict exists $enable_pins $end] } {
    continue
  }
  set slack [sta::time_sta_ui [$path slack]]
  foreach class $classes {
    lassign $class name start_re end_re
    if { [regexp $start_re $start] && [regexp $end_re $end] } {
      if { ![dict exists $worst $name] } {
        dict set worst $name [list $slack 0 0 $start $end]
      }
      lassign [dict get $worst $name] best failing count first_start first_end
      if { $slack < $best } {
        set best $slack
        set first_start $start
        set first_end $end
      }
      if { $slack < 0 } {
        incr failing
      }
      incr count
      dict set worst $name [list $best $failing $count $first_start $first_end]
      break
    }
  }
}

# The read bus is timed on its own, from the capture registers to the
# crossbar's first stage, because control paths are the worst at most of
# those endpoints.
set read_bus [find_timing_paths -path_delay max -group_path_count 1 \
                -from [get_cells u_refmem.g_capture*] -to [get_cells u_refmem.u_crossbar.x1_*]]
if { [llength $read_bus] != 1 } {
  fail "no path from the capture registers to the crossbar"
}
set read_bus [lindex $read_bus 0]

set corner [expr { [info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "unnamed" }]
set out [open [need PATHS_OUT] w]
puts $out "# path_classes.tcl: worst setup slack by class, func mode, corner $corner, clk period [get_property [get_clocks clk] period] ps, wires $wires"
puts $out [format "%-20s %9s %7s %7s  %s" class slack_ps failing ends "worst path"]
foreach class $classes {
  set name [lindex $class 0]
  if { [dict exists $worst $name] } {
    lassign [dict get $worst $name] best failing count start end
    puts $out [format "%-20s %9.1f %7d %7d  %s -> %s" $name $best $failing $count $start $end]
  }
}
puts $out [format "%-20s %9.1f %7s %7s  %s -> %s" read_bus [sta::time_sta_ui [$read_bus slack]] - - \
  [get_full_name [$read_bus startpoint]] [get_full_name [$read_bus endpoint]]]

# gate enables, worst first, untimed gates on top
set timed [lsort -real -index 2 [lsearch -all -inline -not -index 2 -exact $gate_rows {}]]
set rows  [concat [lsearch -all -inline -index 2 -exact $gate_rows {}] $timed]
if { [llength $timed] > 0 } {
  lassign [lindex $timed 0] name clocks setup hold start
  set failing 0
  foreach row $timed {
    if { [lindex $row 2] < 0 } {
      incr failing
    }
  }
  puts $out [format "%-20s %9.1f %7d %7d  %s -> %s/ENA" gate_enable $setup $failing [llength $gates] $start $name]
} else {
  puts $out [format "%-20s %9s %7s %7d  no gate has a timed enable" gate_enable - - [llength $gates]]
}

puts $out ""
puts $out "# clock gate enables: setup and hold slack at ENA against the gate's own CLK, corner $corner"
puts $out [format "%-52s %-9s %9s %9s  %s" gate clock setup_ps hold_ps "worst setup start"]
set hold_worst ""
foreach row $rows {
  lassign $row name clocks setup hold start
  if { $setup eq "" } {
    puts $out [format "%-52s %-9s %9s %9s  %s" $name $clocks - - $start]
    continue
  }
  if { $hold_worst eq "" || $hold < $hold_worst } {
    set hold_worst $hold
  }
  puts $out [format "%-52s %-9s %9.1f %9.1f  %s" $name $clocks $setup $hold $start]
}
close $out

# worst enable path in full, with the check that the timer applied
if { [llength $timed] > 0 } {
  report_checks -path_delay max -format full_clock_expanded -to [dict get $gate_enables [lindex $timed 0 0]]
}

puts "path classes: [llength $paths] endpoints in [dict size $worst] classes"
if { [llength $gate_faults] > 0 } {
  fail "[llength $gate_faults] of [llength $gates] clock gates have no timed enable: [join $gate_faults {; }]"
}
puts "gate enables: [llength $gates] gates timed, worst setup [format %.1f [lindex $timed 0 2]] ps, worst hold [format %.1f $hold_worst] ps"
