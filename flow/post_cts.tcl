# ============================================================================
# post_cts.tcl : trunk, port budgets and timing repair
# ============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# Each bank must hang on a buffer of the register tree. A bank on the port
# net, behind a clock gate or on a tree of its own would be clocked apart
# from the registers that feed it, and hold repair would pay for the gap at
# every bank input.
set banks 0
foreach bank [$block getInsts] {
  if { [[$bank getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  set net [[$bank findITerm clk] getNet]
  set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    utl::error FLW 941 "[$bank getName]/clk is not driven by a clock tree buffer."
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if { [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  utl::info FLW 942 "[$bank getName]/clk on [[$driver getInst] getName] with $registers registers."
  incr banks
}
if { $banks != 8 } {
  utl::error FLW 943 "Found $banks fakeram_256x64 banks, expected 8."
}

# ----------------------------------------------------------------------------
# Trunk buffer at the clock pin
# ----------------------------------------------------------------------------
# clk enters at the bottom edge below the inner corner. A buffer at the pin
# drives the trunk wire up to the root of the tree.
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set trunk_x [expr { ([[$clk_pin getBBox] xMin] + [[$clk_pin getBBox] xMax]) / 2.0 / $dbu }]
set trunk_y [expr { ([[$block getCoreArea] yMin]) / double($dbu) + 1.0 }]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -location [list $trunk_x $trunk_y] \
  -buffer_name clk_trunk -net_name clk_trunk

global_connect

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_order.tcl]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# SDC_FILE is no longer set in this step, so the flow passes the constraint
# file as TREE_SDC_FILE. Sourced again with the tree built, its budgets count
# from the mean register arrival at every corner.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup first, then hold alone, so that the cells added by hold repair can
# be counted. HOLD_SLACK_MARGIN covers the 50 ps input hold of the banks
# as well as the registers.
repair_timing_helper -setup
set cells_before_hold [llength [$block getInsts]]
repair_timing_helper -hold
set hold_cells [expr { [llength [$block getInsts]] - $cells_before_hold }]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $report_dir/4_post_cts.rpt
set report [open $report_file w]
puts $report [format "%-20s %d" hold_cells_added $hold_cells]
close $report
utl::info FLW 945 "Hold repair added $hold_cells cells."

report_worst_slack -max >> $report_file
report_tns -max >> $report_file
report_worst_slack -min >> $report_file
report_tns -min >> $report_file
report_clock_skew >> $report_file
report_clock_latency >> $report_file
