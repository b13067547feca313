# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

source [file join [file dirname [info script]] scan_chains.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# Every port is fixed by the floorplan, so the flow skips its own placement
# without ports. A quick untimed one gives the flop positions here.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ----------------------------------------------------------------------------
# Order by position
# ----------------------------------------------------------------------------
# Flops are walked in horizontal bands, left to right and back, so that
# neighbours in a chain are neighbours on the die.
set band [expr { round(5.4 * $dbu) }]

proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set flops      [scan_flops_by_port]
set core_order [pair_synchronizers [serpentine [dict get $flops clk] $band]]
set ring_order [pair_synchronizers [serpentine [dict get $flops ring_clk] $band]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The clock tree step orders the chains again by clock leaf, once the leaves
# exist. This first order by position only gives placement its scan wires.
set chains [cut_chains $core_order $ring_order [expr { $::env(SCAN_CHAINS) - 1 }]]
stitch_chains $chains $::env(SCAN_CHAIN_FILE)
