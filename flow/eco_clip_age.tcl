# ============================================================================
# eco_clip_age.tcl : clip age ECO on the rate reference database
# ============================================================================

set ::flow_dir [file dirname [file normalize [info script]]]
source $::flow_dir/eco_procs.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set_thread_count [need NUM_CORES]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [need ECO_DB_IN]
set ::block [ord::get_db_block]
set ::added {}
set ::new_nets {}
read_sdc [need ECO_SDC]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::flow_dir/metal_rc.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

set start_places [dict create]
foreach inst [$::block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Objects of the change
# ----------------------------------------------------------------------------
set started_flop [instance {u_search.u_sequencer.srch_start$_SDFF_PP0_}]
set cur_slot     [instance {u_search.u_sequencer.cur_slot$_DFF_P_}]
set started_n    [[$started_flop findITerm QN] getNet]
set slot_age_n {}
for { set index 0 } { $index < 4 } { incr index } {
  lappend slot_age_n [[[instance "u_search.u_sequencer.slot_age\[$index\]\$_SDFFE_PP0P_"] findITerm QN] getNet]
}
set held_age {}
for { set bit 0 } { $bit < 2 } { incr bit } {
  lappend held_age [instance "u_search.u_command.held_age\[$bit\]\$_SDFFE_PP0P_"]
}

proc clip_cell { inst } {
  return [string match u_search.u_clip.* [plain [$inst getName]]]
}

proc is_aoi21 { inst } {
  return [string match AOI21* [[$inst getMaster] getName]]
}

# The clip selects the search age from the slot registers in two AOI21 per
# bit: first = AOI21(A1 slot 0 QN, A2 select, B slot 1 QN) and second =
# AOI21(A1 select, A2 slot 0 true, B first), where select is cur_slot's QN.
# second then gives the complement of the age, and it is the clip's only
# source of the age.
set age_n {}
set age_cells {}
for { set bit 0 } { $bit < 2 } { incr bit } {
  set slot0 [lindex $slot_age_n $bit]
  set slot1 [lindex $slot_age_n [expr { $bit + 2 }]]
  set firsts {}
  foreach iterm [$slot0 getITerms] {
    set inst [$iterm getInst]
    if { [clip_cell $inst] && [is_aoi21 $inst] && [[$iterm getMTerm] getName] eq "A1" &&
         [[$inst findITerm B] getNet] eq $slot1 } {
      lappend firsts $inst
    }
  }
  if { [llength $firsts] != 1 } {
    utl::error FLW 1101 "[llength $firsts] clip cells select age bit $bit from the slot registers, not one."
  }
  set first [lindex $firsts 0]
  set select_parity [inversions_from [$first findITerm A2] $cur_slot]
  if { $select_parity < 0 || $select_parity % 2 } {
    utl::error FLW 1102 "Age bit $bit is not selected by cur_slot's QN."
  }
  set first_net [[$first findITerm Y] getNet]
  set seconds {}
  foreach iterm [$first_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend seconds $iterm
    }
  }
  set second [[lindex $seconds 0] getInst]
  if { [llength $seconds] != 1 || ![clip_cell $second] || ![is_aoi21 $second] ||
       [[[lindex $seconds 0] getMTerm] getName] ne "B" ||
       [[$second findITerm A1] getNet] ne [[$first findITerm A2] getNet] } {
    utl::error FLW 1103 "The second select cell of age bit $bit differs from the plan."
  }
  set slot_flop [[driver_of $slot0] getInst]
  if { [inversions_from [$second findITerm A2] $slot_flop] != 1 } {
    utl::error FLW 1104 "The second select cell of age bit $bit does not take slot 0 true."
  }
  set net [[$second findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![clip_cell [$iterm getInst]] } {
      utl::error FLW 1105 "Age bit $bit reaches [[$iterm getInst] getName] outside the clip."
    }
  }
  lappend age_n $net
  lappend age_cells $second
  utl::info FLW 1106 "Age bit $bit: [$net getName] from [$second getName], [llength [$net getITerms]] pins."
}

# The new flops take the free-running clk of the clip's snapshot registers
set leaf_flop [instance {u_search.u_clip.snap_k[1]$_DFF_P_}]
set clock_net [[$leaf_flop findITerm CLK] getNet]
set net $clock_net
for { set depth 0 } { $depth < 32 } { incr depth } {
  if { [llength [$net getBTerms]] } {
    break
  }
  set driver [[driver_of $net] getInst]
  if { [string match ICG* [[$driver getMaster] getName]] } {
    utl::error FLW 1107 "The snapshot registers are clocked through [$driver getName]."
  }
  set net [[$driver findITerm A] getNet]
}
if { [llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk" } {
  utl::error FLW 1108 "The snapshot registers' leaf [$clock_net getName] does not come from clk."
}
set leaf_driver [[driver_of $clock_net] getInst]
utl::info FLW 1109 "Clock leaf [$clock_net getName] from [$leaf_driver getName]."

# Stitch record and the core chains, every chain but the last (ring_clk)
set chain_lines {}
set channel [open [need ECO_CHAINS_IN] r]
while { [gets $channel line] >= 0 } {
  lappend chain_lines $line
}
close $channel
set chains [dict create]
foreach entry [record_entries $chain_lines] {
  lassign $entry chain position name
  dict lappend chains $chain $name
}
set core_chains [lrange [lsort -integer [dict keys $chains]] 0 end-1]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
remove_fillers
set before [net_signatures]
global_route -start_incremental

set flop_cell [[$leaf_flop getMaster] getName]

# started in both polarities: srch_start is high in the cycle after a start
set started     [new_net eco_clip_started]
set started_inv [new_cell INVx2_ASAP7_75t_R eco_clip_started_inv]
join_pin $started_inv A $started_n
join_pin $started_inv Y $started

# Per bit: age_seen takes the age, held_age_seen the waiting command's age,
# and an AO22 gives the complement of the chosen one to the clip's loads of
# the old age net, which keeps the polarity that they read.
set flops {}
set muxes {}
set inverters {}
for { set bit 0 } { $bit < 2 } { incr bit } {
  set old_net [lindex $age_n $bit]
  set loads {}
  foreach iterm [$old_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }

  set age_true [new_net "eco_clip_age_$bit"]
  set age_inv  [new_cell INVx1_ASAP7_75t_R "eco_clip_age_inv_$bit"]
  join_pin $age_inv A $old_net
  join_pin $age_inv Y $age_true

  set held_true [new_net "eco_clip_held_age_$bit"]
  set held_inv  [new_cell INVx1_ASAP7_75t_R "eco_clip_held_age_inv_$bit"]
  join_pin $held_inv A [[[lindex $held_age $bit] findITerm QN] getNet]
  join_pin $held_inv Y $held_true

  set age_flop  [new_cell $flop_cell "u_search.u_clip.age_seen\\\[$bit\\\]\$_DFF_P_"]
  set held_flop [new_cell $flop_cell "u_search.u_clip.held_age_seen\\\[$bit\\\]\$_DFF_P_"]
  set age_seen_n  [new_net "eco_clip_age_seen_n_$bit"]
  set held_seen_n [new_net "eco_clip_held_age_seen_n_$bit"]
  join_pin $age_flop  CLK $clock_net
  join_pin $age_flop  D   $age_true
  join_pin $age_flop  QN  $age_seen_n
  join_pin $held_flop CLK $clock_net
  join_pin $held_flop D   $held_true
  join_pin $held_flop QN  $held_seen_n

  set snap_n [new_net "eco_clip_snap_age_n_$bit"]
  set mux    [new_cell AO22x1_ASAP7_75t_R "eco_clip_age_mux_$bit"]
  join_pin $mux A1 $started
  join_pin $mux A2 $held_seen_n
  join_pin $mux B1 $started_n
  join_pin $mux B2 $age_seen_n
  join_pin $mux Y  $snap_n
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $snap_n
  }

  lappend flops [list $age_flop $age_seen_n [lindex $age_cells $bit] [lmap iterm $loads { $iterm getInst }]]
  lappend flops [list $held_flop $held_seen_n [lindex $held_age $bit] [lmap iterm $loads { $iterm getInst }]]
  lappend muxes [list $mux [lmap iterm $loads { $iterm getInst }]]
  lappend inverters [list $age_inv [lindex $age_cells $bit]] [list $held_inv [lindex $held_age $bit]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the centre of the cells it connects and is then
# legalized into free sites with every start cell locked.
proc put { inst location } {
  $inst setLocation {*}$location
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
foreach item $flops {
  lassign $item flop - source loads
  put $flop [centre [list $source $leaf_driver {*}$loads]]
}
foreach item $muxes {
  lassign $item mux loads
  put $mux [centre $loads]
}
foreach item $inverters {
  lassign $item inverter source
  put $inverter [centre [list $source]]
}
put $started_inv [centre [list $started_flop {*}[lmap item $muxes { lindex $item 0 }]]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new flop joins the core chain flop nearest to it on its own clock
# leaf, or nearest at all where the leaf has none, among the chains that it
# leaves within two flops of the others. SI comes from that flop's QN and the
# new QN feeds the SI that the flop fed. A link through a buffer or inverter
# that also drives logic is passed over, since moving it would move that
# logic too.
proc link_alone { iterm flop } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    if { [llength [$net getBTerms]] } {
      return 0
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    if { $inst eq $flop } {
      return [expr { [[$driver getMTerm] getName] eq "QN" }]
    }
    set loads 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    if { $loads != 1 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set stitched {}
set scan_sources {}
foreach item $flops {
  lassign $item flop flop_out
  lassign [$flop getLocation] fx fy
  set best ""
  foreach chain $core_chains {
    set counts {}
    foreach other $core_chains {
      lappend counts [expr { [llength [dict get $chains $other]] + ($other == $chain) }]
    }
    if { [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2 } {
      continue
    }
    set names [dict get $chains $chain]
    for { set position 0 } { $position < [llength $names] - 1 } { incr position } {
      set inst [$::block findInst [lindex $names $position]]
      if { $inst eq "NULL" } {
        utl::error FLW 1110 "The stitch record names [lindex $names $position], which is not in the database."
      }
      lassign [$inst getLocation] x y
      set distance [expr { abs($x - $fx) + abs($y - $fy) }]
      if { [[$inst findITerm CLK] getNet] ne $clock_net } {
        incr distance 1000000000
      }
      if { $best ne "" && $distance >= [lindex $best 0] } {
        continue
      }
      set successor [$::block findInst [lindex $names [expr { $position + 1 }]]]
      if { [link_alone [$successor findITerm SI] $inst] } {
        set best [list $distance $chain $position $inst $successor]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 1118 "No chain position with a link of its own is left for [$flop getName]."
  }
  lassign $best - chain position previous successor
  lassign [trace_back [$successor findITerm SI]] link_kind link_source link_pin -
  if { $link_kind ne "cell" || [$link_source getInst] ne $previous } {
    utl::error FLW 1111 "[$successor getName]/SI is not linked from [$previous getName]."
  }
  join_pin $flop SE [[$previous findITerm SE] getNet]
  join_pin $flop SI [[$previous findITerm QN] getNet]
  lappend scan_sources [[$previous findITerm QN] getNet]
  $link_pin disconnect
  $link_pin connect $flop_out
  set names [dict get $chains $chain]
  dict set chains $chain [linsert $names [expr { $position + 1 }] [$flop getName]]
  lappend stitched [list $flop $successor]
  utl::info FLW 1112 "[$flop getName] joins chain $chain after [$previous getName]."
}
legalize

# ----------------------------------------------------------------------------
# Route and time the new paths
# ----------------------------------------------------------------------------
set rerouted [route_changes $before "Change"]
extract [need ECO_SPEF]

set new_endpoints {}
foreach item $stitched {
  lassign $item flop successor
  lappend new_endpoints "[$flop getName]/D" "[$flop getName]/SI" "[$successor getName]/SI"
}
foreach name {s2_limited s2_use[0] s2_use[1] s2_use[2] s2_use[3]} {
  lappend new_endpoints "[[instance "u_search.u_clip.$name\$_DFF_P_"] getName]/D"
}
proc report_endpoints { pins } {
  foreach pin $pins {
    utl::info FLW 1113 [format "%-56s hold %7.1f ps  setup %7.1f ps" $pin \
      [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
  }
}
set margin [need HOLD_SLACK_MARGIN]
report_endpoints $new_endpoints
set worst [hold_slack $new_endpoints]
utl::info FLW 1114 "Worst hold on the new paths after the change: [format %.1f $worst] ps (margin $margin ps)."

# ----------------------------------------------------------------------------
# Hold round on the new paths
# ----------------------------------------------------------------------------
# Every start cell and every start net but those that now feed a new SI is
# held, so that repair can only buffer the nets of the change.
set hold_cells 0
if { $worst < $margin } {
  set free [dict create]
  foreach net [concat $::new_nets $scan_sources] {
    dict set free [$net getName] 1
  }
  foreach net [$::block getNets] {
    if { ![$net isSpecial] && ![dict exists $free [$net getName]] } {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$::block getInsts] {
    if { [dict exists $start_places [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }
  set before [net_signatures]
  set count [llength [$::block getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_gate_cloning
  set hold_cells [expr { [llength [$::block getInsts]] - $count }]
  set known [dict create]
  foreach inst $::added {
    dict set known [$inst getName] 1
  }
  foreach inst [$::block getInsts] {
    if { ![dict exists $start_places [$inst getName]] && ![dict exists $known [$inst getName]] } {
      lappend ::added $inst
    }
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  legalize
  lappend rerouted {*}[route_changes $before "Hold round"]
  extract [need ECO_SPEF]
  set worst [hold_slack $new_endpoints]
  utl::info FLW 1115 "Hold round: $hold_cells cells, worst hold on the new paths [format %.1f $worst] ps."
  report_endpoints $new_endpoints
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Fill and decap cells go by FILLER_ and are counted apart, since the round
# takes them out and fills the rows again.
set moved 0
set removed 0
set resized 0
set fill_changed 0
dict for {name place} $start_places {
  set inst [$::block findInst $name]
  set fill [string match FILLER_* $name]
  if { $inst eq "NULL" } {
    if { $fill } { incr fill_changed } else { incr removed }
  } elseif { $place ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] } {
    if { $fill } {
      incr fill_changed
    } elseif { [lindex $place 0] ne [$inst getLocation] || [lindex $place 1] ne [$inst getOrient] } {
      incr moved
    } else {
      incr resized
    }
  }
}
set rerouted [lsort -unique $rerouted]

set channel [open [need ECO_SUMMARY] w]
puts $channel "cells_added     [llength $::added]"
puts $channel "hold_cells      $hold_cells"
puts $channel "cells_removed   $removed"
puts $channel "cells_resized   $resized"
puts $channel "cells_moved     $moved"
puts $channel "fill_changed    $fill_changed"
puts $channel "nets_rerouted   [llength $rerouted]"
puts $channel "hold_new_paths  [format %.1f $worst]"
foreach inst $::added {
  puts $channel "added [plain [$inst getName]] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $rerouted {
  puts $channel "rerouted [plain $name]"
}
close $channel

set channel [open [need ECO_CHAINS_OUT] w]
puts $channel "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $channel "$chain $position $name"
    incr position
  }
}
close $channel

# The ECO stops on any miss in its own extraction, at every endpoint and not
# only the new ones, since the change loads start nets and a clock leaf.
set worst_setup [worst_slack -max]
set worst_hold  [worst_slack -min]
utl::info FLW 1116 [format "Worst setup %.1f ps and hold %.1f ps over the design." $worst_setup $worst_hold]
if { $worst_setup < 0 || $worst_hold < 0 } {
  utl::error FLW 1117 "The ECO'd database misses timing in the router's extraction."
}
write_db [need ECO_DB_OUT]
