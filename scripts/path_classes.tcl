# ============================================================================
# path_classes.tcl : worst setup path of each class of the functional mode
# ============================================================================
# A report for planning and run records, not a check: it reads one corner of
# a routed (or placed) database in one session, as sign-off does, and sorts
# the worst path into each endpoint of clk by the classes of specification
# section 12.
#
# PATHS_LIBS (Liberty of one corner, the SRAM view last), PATHS_DB, PATHS_SPEF
# (optional; without it wires are estimated from the placement), PATHS_OUT.
# The functional constraints are read with the clk period in CLK_PERIOD_PS,
# as in sign-off.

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

set worst [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max 1e6 -to [get_clocks clk]]
if { [llength $paths] == 0 } {
  fail "no setup paths to clk"
}
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end   [get_full_name [$path endpoint]]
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

set out [open [need PATHS_OUT] w]
puts $out "# path_classes.tcl: worst setup slack to clk by class, func mode, period [get_property [get_clocks clk] period] ps, wires $wires"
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
close $out
puts "path classes: [llength $paths] endpoints in [dict size $worst] classes"
