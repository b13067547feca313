# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr { [$die xMax] / double($dbu) }]
set die_y [expr { [$die yMax] / double($dbu) }]

# Inner corner of the L
set corner_x [expr { $die_x / 2.0 }]
set corner_y [expr { $die_y / 2.0 }]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set corner_x [expr { $x / double($dbu) }]
    set corner_y [expr { $y / double($dbu) }]
  }
}

# Nearest routing track of a layer, in um, across its preferred direction
proc on_track { layer_name value } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if { [$layer getDirection] == "VERTICAL" } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [expr { round($value * $dbu) }]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [expr { $best / double($dbu) }]
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Reference write and strobe, on both notch edges
# ----------------------------------------------------------------------------
# The notch edges are inner edges of the die, so these pins are placed one by
# one, outward from the inner corner, half on each edge.
# The location is the pin centre, so it is set half a pin length inside the
# edge, which puts the shape on the edge and out of the notch.
set ref_ports   [port_names ref_*]
set ref_half    [expr { ([llength $ref_ports] + 1) / 2 }]
set ref_step    0.384
set ref_start   1.536
set pin_length  0.084

set index 0
foreach name $ref_ports {
  if { $index < $ref_half } {
    set x [on_track M5 [expr { $corner_x + $ref_start + $index * $ref_step }]]
    place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_length] \
      -location [list $x [expr { $corner_y - $pin_length / 2 }]]
  } else {
    set y [on_track M4 [expr { $corner_y + $ref_start + ($index - $ref_half) * $ref_step }]]
    place_pin -pin_name $name -layer M4 -pin_size [list $pin_length 0.024] \
      -location [list [expr { $corner_x - $pin_length / 2 }] $y]
  }
  incr index
}

# ----------------------------------------------------------------------------
# Notch obstruction beside the notch pins
# ----------------------------------------------------------------------------
# The floorplan closes the notch with an obstruction on every layer, and the
# router keeps the spacing of a wide neighbour from it (0.072 um on M4 and
# M5), which a wire ending on a pin at the notch edge cannot keep. On each
# notch pin's layer the obstruction is therefore cut back by that spacing
# beside the pin and beyond its edge, so that the pins stand on the edge.
set notch_x0 [expr { round($corner_x * $dbu) }]
set notch_y0 [expr { round($corner_y * $dbu) }]
set pockets [dict create]
foreach name $ref_ports {
  set bpin  [lindex [[$block findBTerm $name] getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set length [expr { max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) }]
  set spacing [expr { max([$layer getSpacing], [$layer findV55Spacing [$die dx] $length]) }]
  if { [$box yMax] == $notch_y0 } {
    dict lappend pockets [$layer getName] \
      [list x [expr { [$box xMin] - $spacing }] [expr { [$box xMax] + $spacing }] $spacing]
  } elseif { [$box xMax] == $notch_x0 } {
    dict lappend pockets [$layer getName] \
      [list y [expr { [$box yMin] - $spacing }] [expr { [$box yMax] + $spacing }] $spacing]
  } else {
    utl::error FLW 911 "Pin $name is not on a notch edge."
  }
}

dict for {layer_name cuts} $pockets {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set notch_obstruction {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer && [$box xMin] == $notch_x0 && [$box yMin] == $notch_y0 } {
      set notch_obstruction $obstruction
    }
  }
  if { $notch_obstruction eq {} } {
    utl::error FLW 912 "No notch obstruction on $layer_name."
  }
  set box [$notch_obstruction getBBox]
  set x1 [$box xMax]
  set y1 [$box yMax]
  odb::dbObstruction_destroy $notch_obstruction

  # The body behind the strip, then the strip less the pockets
  set depth [lindex [lindex $cuts 0] 3]
  set axis  [lindex [lindex $cuts 0] 0]
  if { $axis eq "x" } {
    odb::dbObstruction_create $block $layer $notch_x0 [expr { $notch_y0 + $depth }] $x1 $y1
    set low $notch_x0
    foreach cut [lsort -integer -index 1 $cuts] {
      lassign $cut - start end
      if { $start > $low } {
        odb::dbObstruction_create $block $layer $low $notch_y0 $start [expr { $notch_y0 + $depth }]
      }
      set low [expr { max($low, $end) }]
    }
    odb::dbObstruction_create $block $layer $low $notch_y0 $x1 [expr { $notch_y0 + $depth }]
  } else {
    odb::dbObstruction_create $block $layer [expr { $notch_x0 + $depth }] $notch_y0 $x1 $y1
    set low $notch_y0
    foreach cut [lsort -integer -index 1 $cuts] {
      lassign $cut - start end
      if { $start > $low } {
        odb::dbObstruction_create $block $layer $notch_x0 $low [expr { $notch_x0 + $depth }] $start
      }
      set low [expr { max($low, $end) }]
    }
    odb::dbObstruction_create $block $layer $notch_x0 $low [expr { $notch_x0 + $depth }] $y1
  }
  utl::info FLW 913 "Notch obstruction on $layer_name cut beside [llength $cuts] pins."
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
# The clock trunk enters at the bottom edge below the inner corner.
place_pin -pin_name clk -layer M5 -pin_size [list 0.024 $pin_length] \
  -location [list [on_track M5 [expr { $corner_x - 4.0 }]] [expr { $pin_length / 2 }]]

# ----------------------------------------------------------------------------
# Original, command, reset and scan on the lower-left bottom edge, result and
# ring on the left edge below the upper banks
# ----------------------------------------------------------------------------
# Every grade takes its signal pins from PIN_POSITIONS, the pin plan of the
# release, so that both drop into the same slot. The pin placer below would
# put the bottom and left pins elsewhere for another netlist, and serves
# only to place a new outline's first floorplan.
if { [info exists ::env(PIN_POSITIONS)] && $::env(PIN_POSITIONS) ne "" } {
  source $::env(PIN_POSITIONS)
} else {
  set bottom_end [expr { round($corner_x - 8.0) }]
  set_io_pin_constraint -region bottom:2-$bottom_end \
    -pin_names [concat [port_names org_*] [port_names cmd_*] \
                  [port_names rst_n] [port_names scan_*]]

  set left_end [expr { round($die_y - 46.0) }]
  set_io_pin_constraint -region left:2-$left_end \
    -pin_names [concat [port_names res_*] [port_names ring_*]]

  place_pins -hor_layers M4 -ver_layers M5 \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
