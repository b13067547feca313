# ============================================================================
# post_route.tcl : hold round on the detailed routes
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The port budgets count from the clock arrivals of the routed tree, so the
# constraints are sourced again, as after the tree. The routed wires are
# extracted with the rules of the final report.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The extraction is written and read back for each corner, because read
# once it serves the slow corner alone.
proc annotate_routes { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
annotate_routes $::env(RESULTS_DIR)/5_2_route_hold.spef

utl::info FLW 981 "Hold before the round on the detailed routes:"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Detailed routing took up to 10 ps of the hold margin that repair left at
# global route, on input ports whose least delay counts from the mean clock
# arrival. The round restores the margin on the extracted wires and keeps
# every setup check.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -skip_cell_moves
set added [expr { [llength [$block getInsts]] - [dict size $masters] }]
utl::info FLW 982 "Hold round added $added cells."

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
set rerouted 0
dict for {name pins} [net_pins $block] {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 983 "$rerouted nets lost their wires and are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_hold.rpt -verbose 1

annotate_routes $::env(RESULTS_DIR)/5_2_route_hold.spef
utl::info FLW 984 "Hold after the round:"
report_worst_slack -min
report_worst_slack -max
report_tns -min
