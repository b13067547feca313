# ============================================================================
# eco_procs.tcl : queries and edits shared by the ECO scripts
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

# Lines of the stitch record are split by pattern, so that the names keep
# their escapes.
proc record_line { line } {
  if { ![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain position name] } {
    utl::error FLW 1012 "Stitch record line '$line' is not 'chain position instance'."
  }
  return [list $chain $position $name]
}

proc record_entries { lines } {
  set entries {}
  foreach line $lines {
    if { [string index $line 0] eq "#" || [string trim $line] eq "" } {
      continue
    }
    lappend entries [record_line $line]
  }
  return $entries
}

# Walk back from a pin through buffers and inverters to the named flop's QN,
# and return the number of inversions, or -1 where the path ends elsewhere.
proc inversions_from { iterm flop } {
  lassign [trace_back $iterm] kind source - inversions
  if { $kind ne "cell" || [$source getInst] ne $flop || [[$source getMTerm] getName] ne "QN" } {
    return -1
  }
  return $inversions
}
