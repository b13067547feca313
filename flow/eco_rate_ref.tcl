# ============================================================================
# eco_rate_ref.tcl : rate reference ECO on the routed database
# ============================================================================

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    utl::error FLW 991 "$name is not set."
  }
  return $::env($name)
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# Exactly one instance of that name, brackets escaped or not
proc instance { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [plain [$inst getName]] eq $name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 992 "[llength $found] instances are named $name, not one."
  }
  return [lindex $found 0]
}

proc driver_of { net } {
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    }
  }
  if { [llength $drivers] != 1 } {
    utl::error FLW 993 "Net [$net getName] has [llength $drivers] drivers."
  }
  return [lindex $drivers 0]
}

proc master { name } {
  set cell [[ord::get_db] findMaster $name]
  if { $cell eq "NULL" } {
    utl::error FLW 994 "No cell $name."
  }
  return $cell
}

proc new_net { name } {
  if { [$::block findNet $name] ne "NULL" } {
    utl::error FLW 995 "Net $name is already in the database."
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc new_cell { cell name } {
  if { [$::block findInst $name] ne "NULL" } {
    utl::error FLW 996 "Instance $name is already in the database."
  }
  set inst [odb::dbInst_create $::block [master $cell] $name]
  lappend ::added $inst
  return $inst
}

proc join_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Mean location of the instances, in database units
proc centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $insts]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Walk back from a pin through buffers and inverters to the driving cell or
# port. Returns the kind (cell or port), the driving iterm or port name, the
# pin on the driver's own net and the number of inversions.
proc trace_back { iterm } {
  set inversions 0
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $iterm $inversions]
    }
    set source [driver_of $net]
    set inst   [$source getInst]
    set cell   [[$inst getMaster] getName]
    if { ![regexp {^(BUF|HB|INV)} $cell] } {
      return [list cell $source $iterm $inversions]
    }
    incr inversions [string match INV* $cell]
    set iterm [$inst findITerm A]
  }
  utl::error FLW 997 "No source within 16 stages of [[$iterm getInst] getName]."
}

# Every net's pins with their cells and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc legalize {} {
  set new [dict create]
  foreach inst $::added {
    dict set new [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells keep the flow's padding from their neighbours. The start
  # database is checked without it, since the fast grade's hold round after
  # routing placed its cells unpadded.
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -global -left $padding -right $padding
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed lose their wires, and only those are routed again
proc route_changes { before label } {
  set rerouted {}
  dict for {name pins} [net_signatures] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
      set net [$::block findNet $name]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
  }
  utl::info FLW 998 "$label: [llength $rerouted] nets lose their wires and are routed again."
  global_route -end_incremental

  source $::flow_dir/notch_keepout.tcl
  detailed_route -output_drc [need ECO_DRC_REPORT] -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  foreach obstruction $::notch_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::notch_keepouts {}
  return $rerouted
}

proc hold_slack { pins } {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_min]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set ::flow_dir [file dirname [file normalize [info script]]]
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

set start_insts [llength [$::block getInsts]]
set start_places [dict create]
foreach inst [$::block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Objects of the change
# ----------------------------------------------------------------------------
# The new flop joins the block fields of the command register. Its sibling,
# held_malformed, gives the gated clock leaf, the scan chain place and the
# cell.
set sibling   [instance {u_search.u_command.held_malformed$_DFF_P_}]
set clock_net [[$sibling findITerm CLK] getNet]
set gate_pin  [driver_of $clock_net]
for { set depth 0 } { $depth < 16 } { incr depth } {
  set gate [$gate_pin getInst]
  if { [string match ICG* [[$gate getMaster] getName]] } {
    break
  }
  set gate_pin [driver_of [[$gate findITerm A] getNet]]
}
if { ![string match *u_command.u_block_gate* [plain [$gate getName]]] } {
  utl::error FLW 999 "held_malformed is clocked from [$gate getName], not the block field gate."
}
utl::info FLW 1000 "Clock leaf [$clock_net getName] from gate [$gate getName]."

# cmd_data[64] reaches the reserved reduction through its port buffer
set port [$::block findBTerm {cmd_data[64]}]
set port_net [$port getNet]
set port_loads [$port_net getITerms]
if { [llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  utl::error FLW 1001 "cmd_data\[64\] does not drive one port buffer."
}
set bit64_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set reserved_pins {}
foreach iterm [$bit64_net getITerms] {
  if { [$iterm isInputSignal] } {
    if { ![string match u_search.u_command.* [plain [[$iterm getInst] getName]]] } {
      utl::error FLW 1002 "cmd_data\[64\] reaches [[$iterm getInst] getName] outside the command register."
    }
    lappend reserved_pins $iterm
  }
}
utl::info FLW 1003 "cmd_data\[64\] feeds [llength $reserved_pins] reserved-reduction pins."

# The 18 rate reference bits of the search descriptor: p0y in 8:0, p0x in 17:9
set reference {}
for { set bit 0 } { $bit < 18 } { incr bit } {
  set field [expr { $bit < 9 ? "p0y" : "p0x" }]
  set index [expr { $bit % 9 }]
  set flop  [instance "u_search.u_sequencer.srch_desc\[$bit\]\$_DFF_P_"]
  lassign [trace_back [$flop findITerm D]] kind source first inversions
  set held0 [instance "u_search.u_command.held_$field\[$index\]\$_DFF_P_"]
  set held1 [instance "u_search.u_command.held_[string map {p0 p1} $field]\[$index\]\$_DFF_P_"]
  if { $kind ne "cell" || [$source getInst] ne $held0 } {
    utl::error FLW 1004 "srch_desc\[$bit\] is not loaded from held_$field\[$index\] through buffers and inverters."
  }
  # both predictors must be held with the same polarity, straight from
  # their ports
  lassign [trace_back [$held0 findITerm D]] kind0 port0 - parity0
  lassign [trace_back [$held1 findITerm D]] kind1 port1 - parity1
  if { $kind0 ne "port" || $kind1 ne "port" || [expr { $parity0 % 2 }] != [expr { $parity1 % 2 }] } {
    utl::error FLW 1005 "held_$field\[$index\] and its predictor 1 partner differ in polarity."
  }
  lappend reference [list $bit $flop $inversions [$source getNet] \
    [[$held1 findITerm [[$source getMTerm] getName]] getNet] $held0 $held1]
}

# The next flop of the chain after the sibling, from the stitch record
set chain_lines {}
set channel [open [need ECO_CHAINS_IN] r]
while { [gets $channel line] >= 0 } {
  lappend chain_lines $line
}
close $channel
set successor ""
# Lines are split by pattern, so that the names keep their escapes.
proc record_line { line } {
  if { ![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name] } {
    utl::error FLW 1012 "Stitch record line '$line' is not 'chain position instance'."
  }
  return [list $chain $position $name]
}
foreach line $chain_lines {
  if { [string index $line 0] eq "#" || [string trim $line] eq "" } {
    continue
  }
  lassign [record_line $line] chain position name
  if { [plain $name] eq [plain [$sibling getName]] } {
    set sibling_chain $chain
    set sibling_position $position
  }
}
foreach line $chain_lines {
  if { [string index $line 0] eq "#" || [string trim $line] eq "" } {
    continue
  }
  lassign [record_line $line] chain position name
  if { $chain == $sibling_chain && $position == $sibling_position + 1 } {
    set successor [instance [plain $name]]
  }
}
if { $successor eq "" } {
  utl::error FLW 1006 "held_malformed is the last flop of its chain."
}
lassign [trace_back [$successor findITerm SI]] link_kind link_source link_pin -
if { $link_kind ne "cell" || [$link_source getInst] ne $sibling } {
  utl::error FLW 1007 "[$successor getName]/SI is not linked from held_malformed."
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
remove_fillers
set before [net_signatures]
global_route -start_incremental

# held rate reference, clocked from the block field leaf and stitched after
# held_malformed
set flop [new_cell [[$sibling getMaster] getName] {u_search.u_command.held_rate_ref$_DFF_P_}]
set flop_out [new_net eco_rate_ref_n]
join_pin $flop CLK $clock_net
join_pin $flop D   $bit64_net
join_pin $flop SE  [[$sibling findITerm SE] getNet]
join_pin $flop SI  [[$sibling findITerm QN] getNet]
join_pin $flop QN  $flop_out
$link_pin disconnect
$link_pin connect $flop_out

# select in both polarities
set select_net   [new_net eco_rate_ref_select]
set deselect_net [new_net eco_rate_ref_deselect]
set select   [new_cell INVx2_ASAP7_75t_R eco_rate_ref_select_inv]
set deselect [new_cell BUFx2_ASAP7_75t_R eco_rate_ref_deselect_buf]
join_pin $select   A $flop_out
join_pin $select   Y $select_net
join_pin $deselect A $flop_out
join_pin $deselect Y $deselect_net

# 2:1 select at each reference bit's D pin, from both predictors' QN, so
# that the path from predictor 0 to the rest of its loads stays as it was.
# With an odd number of inversions from QN to D, as in both grades, an AOI22
# gives the true value, else an AO22.
set muxes {}
foreach item $reference {
  lassign $item bit desc inversions p0_net p1_net held0 held1
  set cell [expr { $inversions % 2 ? "AOI22x1_ASAP7_75t_R" : "AO22x1_ASAP7_75t_R" }]
  set d_pin [$desc findITerm D]
  set old_net [$d_pin getNet]
  set mux_net [new_net "eco_rate_ref_mux_${bit}_y"]
  set mux [new_cell $cell "eco_rate_ref_mux_$bit"]
  join_pin $mux A1 $select_net
  join_pin $mux A2 $p1_net
  join_pin $mux B1 $deselect_net
  join_pin $mux B2 $p0_net
  join_pin $mux Y  $mux_net
  $d_pin disconnect
  $d_pin connect $mux_net
  set loads 0
  foreach iterm [$old_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    utl::error FLW 1011 "srch_desc\[$bit\] was the only load of [$old_net getName], which would be left floating."
  }
  lappend muxes [list $mux [list $held0 $held1 $desc]]
}

# bit 64 out of the reserved reduction: its pins are tied low
set low_net [new_net eco_reserved_low]
set tie [new_cell TIELOx1_ASAP7_75t_R eco_reserved_tie]
join_pin $tie L $low_net
set reserved_cells {}
foreach iterm $reserved_pins {
  $iterm disconnect
  $iterm connect $low_net
  lappend reserved_cells [$iterm getInst]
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
set input_buffer [[lindex $port_loads 0] getInst]
put $flop [centre [list $input_buffer $sibling $successor [$gate_pin getInst]]]
foreach item $muxes {
  lassign $item mux neighbours
  put $mux [centre $neighbours]
}
set mux_cells [lmap item $muxes { lindex $item 0 }]
put $select   [centre [list $flop {*}$mux_cells]]
put $deselect [centre [list $flop {*}$mux_cells]]
put $tie      [centre $reserved_cells]
legalize

# ----------------------------------------------------------------------------
# Route and time the new paths
# ----------------------------------------------------------------------------
set rerouted [route_changes $before "Change"]
extract [need ECO_SPEF]

set new_endpoints {}
lappend new_endpoints "[$flop getName]/D" "[$flop getName]/SI" "[$successor getName]/SI"
foreach item $reference {
  lappend new_endpoints "[[lindex $item 1] getName]/D"
}
set margin [need HOLD_SLACK_MARGIN]
foreach pin $new_endpoints {
  utl::info FLW 1010 [format "%-52s hold %7.1f ps  setup %7.1f ps" $pin \
    [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
}
set worst [hold_slack $new_endpoints]
utl::info FLW 1008 "Worst hold on the new paths after the change: [format %.1f $worst] ps (margin $margin ps)."

# ----------------------------------------------------------------------------
# Hold round on the new paths
# ----------------------------------------------------------------------------
# Every start cell and every start net but the one into the new flop's D is
# held, so that repair can only buffer the nets of the change.
set hold_cells 0
if { $worst < $margin } {
  set free [dict create [$bit64_net getName] 1]
  foreach net $::new_nets {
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
  utl::info FLW 1009 "Hold round: $hold_cells cells, worst hold on the new paths [format %.1f $worst] ps."
  foreach pin $new_endpoints {
    utl::info FLW 1010 [format "%-52s hold %7.1f ps  setup %7.1f ps" $pin \
      [get_property [get_pins $pin] slack_min] [get_property [get_pins $pin] slack_max]]
  }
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

# The stitch record gains the new flop after held_malformed
set channel [open [need ECO_CHAINS_OUT] w]
foreach line $chain_lines {
  if { [string index $line 0] eq "#" || [string trim $line] eq "" } {
    puts $channel $line
    continue
  }
  lassign [record_line $line] chain position name
  if { $chain == $sibling_chain && $position > $sibling_position } {
    incr position
  }
  puts $channel "$chain $position $name"
  if { $chain == $sibling_chain && $position == $sibling_position } {
    puts $channel "$chain [expr { $position + 1 }] [$flop getName]"
  }
}
close $channel

# The ECO stops on any miss in its own extraction, at every endpoint and not
# only the new ones, since the change loads start nets and a clock leaf.
set worst_setup [worst_slack -max]
set worst_hold  [worst_slack -min]
utl::info FLW 1013 [format "Worst setup %.1f ps and hold %.1f ps over the design." $worst_setup $worst_hold]
if { $worst_setup < 0 || $worst_hold < 0 } {
  utl::error FLW 1014 "The ECO'd database misses timing in the router's extraction."
}
write_db [need ECO_DB_OUT]
