# ============================================================================
# scan_order.tcl : scan chains ordered by clock leaf
# ============================================================================

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf and branch of each scan flop
# ----------------------------------------------------------------------------
# A link between two leaves carries their skew, and a link between the
# branches of two clock gates carries the gates' delay as well, which hold
# repair then pays for with buffers on SI. The chains are therefore walked
# leaf by leaf, and branch by branch.
proc leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    utl::error FLW 946 "Scan flop [$inst getName] has no clock buffer on CLK."
  }
  return [$driver getInst]
}

proc branch_of { leaf } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { ![string match BUF* [[$leaf getMaster] getName]] } {
      return [$leaf getName]
    }
    set net [[$leaf findITerm A] getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set leaf [$driver getInst]
  }
  return [$leaf getName]
}

# ----------------------------------------------------------------------------
# Nearest-neighbour walk
# ----------------------------------------------------------------------------
# Items are {x y payload}. The walk starts at the item nearest the given
# point and returns the payloads in order and the point where it ended.
proc nearest_walk { items x y } {
  set order {}
  while { [llength $items] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr { abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] x y payload
    lappend order $payload
    set items [lreplace $items $best $best]
  }
  return [list $order $x $y]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Branches are walked by their centre, leaves within a branch by the leaf
# buffer, and flops within a leaf by their own position.
proc leaf_order { insts } {
  set leaves   [dict create]
  set branches [dict create]
  foreach inst $insts {
    set leaf [leaf_of $inst]
    if { ![dict exists $leaves $leaf] } {
      dict set branches [branch_of $leaf] $leaf 1
    }
    dict lappend leaves $leaf $inst
  }

  set branch_items {}
  dict for {branch members} $branches {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach leaf [dict keys $members] {
      foreach inst [dict get $leaves $leaf] {
        lassign [$inst getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    lappend branch_items [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $branch]
  }

  lassign [nearest_walk $branch_items 0 0] branch_order x y
  set order {}
  foreach branch $branch_order {
    set leaf_items {}
    foreach leaf [dict keys [dict get $branches $branch]] {
      lassign [$leaf getLocation] leaf_x leaf_y
      lappend leaf_items [list $leaf_x $leaf_y $leaf]
    }
    lassign [nearest_walk $leaf_items $x $y] leaf_walk x y
    foreach leaf $leaf_walk {
      set flop_items {}
      foreach inst [dict get $leaves $leaf] {
        lassign [$inst getLocation] flop_x flop_y
        lappend flop_items [list $flop_x $flop_y $inst]
      }
      lassign [nearest_walk $flop_items $x $y] flop_walk x y
      lappend order {*}$flop_walk
    }
  }
  return $order
}

set flops      [scan_flops_by_port]
set core_order [pair_synchronizers [leaf_order [dict get $flops clk]]]
set ring_order [pair_synchronizers [leaf_order [dict get $flops ring_clk]]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set chains [cut_chains $core_order $ring_order [expr { $::env(SCAN_CHAINS) - 1 }]]
stitch_chains $chains $::env(SCAN_CHAIN_FILE)
