# ============================================================================
# handoff.tcl : timing view of one corner, and the abstract
# ============================================================================

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts stderr "HANDOFF FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# Inputs
if { [info exists ::env(HANDOFF_THREADS)] } {
  set_thread_count $::env(HANDOFF_THREADS)
}
foreach library [need HANDOFF_LIBS] {
  if { ![file isfile $library] } {
    puts stderr "HANDOFF FAIL: library $library is missing"
    exit 1
  }
  read_liberty $library
}
read_db [need HANDOFF_DB]
read_sdc [need HANDOFF_SDC]
read_spef [need HANDOFF_SPEF]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output into the fast view.
set corner [need HANDOFF_CORNER]
write_timing_model -library_name citrine_ibc_$corner -cell_name citrine_ibc [need HANDOFF_LIB_OUT]

if { ![info exists ::env(HANDOFF_LEF_OUT)] || $::env(HANDOFF_LEF_OUT) eq "" } {
  exit 0
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The writer closes each layer over the whole bounding rectangle, notch
# included. LEF has no polygonal SIZE and the kit defines no OVERLAP layer,
# so the outline is given by the obstructions: each layer is closed over the
# L alone, and the notch stays open on every layer. The block draws nothing
# on V9 or Pad, so Pad is left open over the block for the chip's supply to
# land on the M9 strap pins.
set lef_out $::env(HANDOFF_LEF_OUT)
write_abstract_lef -bloat_occupied_layers $lef_out.full

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        set layers [lmap layer [list [$via getTopLayer] [$via getBottomLayer]] { $layer getName }]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if { [lsearch -regexp $layers {^(V9|Pad)$}] >= 0 } {
        puts stderr "HANDOFF FAIL: [$net getName] has a shape on [join $layers /], so Pad cannot be opened"
        exit 1
      }
    }
  }
}

proc microns { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# Rectangles of the outline, one per band between the polygon's y values
set points [[$block getDieAreaPolygon] getPoints]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set outline {}
for { set i 0 } { $i < [llength $ys] - 1 } { incr i } {
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr { $i + 1 }]]
  set middle [expr { ($y0 + $y1) / 2.0 }]
  set crossings {}
  set count [llength $points]
  for { set j 0 } { $j < $count } { incr j } {
    lassign [lindex $points $j] xa ya
    lassign [lindex $points [expr { ($j + 1) % $count }]] xb yb
    if { $xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb) } {
      lappend crossings $xa
    }
  }
  foreach { x0 x1 } [lsort -integer $crossings] {
    lappend outline [list $x0 $y0 $x1 $y1]
  }
}

set full_rect [format "%g %g %g %g" \
  [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]

# ----------------------------------------------------------------------------
# Pin openings
# ----------------------------------------------------------------------------
# Each signal pin must sit on an edge of the L. On its own layer the
# obstruction is cut back by the layer's spacing beside the pin and behind
# its inner end, and the opening runs out to the edge, so that a parent wire
# reaches the pin along its track without entering an obstruction. The
# router takes an obstruction as wide metal, so the spacing is the larger of
# the minimum and the spacing table's entry for a die-wide neighbour at the
# pin's length (0.072 um against 0.024 um on M4 and M5).
proc covered_area { rect } {
  set total 0
  lassign $rect x0 y0 x1 y1
  foreach piece $::outline {
    lassign $piece px0 py0 px1 py1
    set width  [expr { min($x1, $px1) - max($x0, $px0) }]
    set height [expr { min($y1, $py1) - max($y0, $py0) }]
    if { $width > 0 && $height > 0 } {
      incr total [expr { $width * $height }]
    }
  }
  return $total
}

proc outside_outline { x y } {
  foreach piece $::outline {
    lassign $piece x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return 0
    }
  }
  return 1
}

set edges {}
set count [llength $points]
for { set j 0 } { $j < $count } { incr j } {
  lappend edges [concat [lindex $points $j] [lindex $points [expr { ($j + 1) % $count }]]]
}

set tech [ord::get_db_tech]
set wide [expr { max([$die dx], [$die dy]) }]
set cuts [dict create]
set openings {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set tech_layer [$box getTechLayer]
      set layer [$tech_layer getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set spacing [$tech_layer getSpacing]
      if { [$tech_layer hasV55SpacingRules] } {
        set length [expr { max($x1 - $x0, $y1 - $y0) }]
        set spacing [expr { max($spacing, [$tech_layer findV55Spacing $wide $length]) }]
      }
      if { $spacing <= 0 } {
        puts stderr "HANDOFF FAIL: the technology gives no spacing on $layer for pin $name"
        exit 1
      }
      set xc [expr { ($x0 + $x1) / 2 }]
      set yc [expr { ($y0 + $y1) / 2 }]

      # Side of the pin on the edge, with the point just beyond it
      set cut {}
      foreach edge $edges {
        lassign $edge xa ya xb yb
        if { $xa == $xb && $y0 >= min($ya, $yb) && $y1 <= max($ya, $yb) } {
          if { $x0 == $xa && [outside_outline [expr { $x0 - 1 }] $yc] } {
            set cut [list $x0 [expr { $y0 - $spacing }] [expr { $x1 + $spacing }] [expr { $y1 + $spacing }]]
          } elseif { $x1 == $xa && [outside_outline $x1 $yc] } {
            set cut [list [expr { $x0 - $spacing }] [expr { $y0 - $spacing }] $x1 [expr { $y1 + $spacing }]]
          }
        } elseif { $ya == $yb && $x0 >= min($xa, $xb) && $x1 <= max($xa, $xb) } {
          if { $y0 == $ya && [outside_outline $xc [expr { $y0 - 1 }]] } {
            set cut [list [expr { $x0 - $spacing }] $y0 [expr { $x1 + $spacing }] [expr { $y1 + $spacing }]]
          } elseif { $y1 == $ya && [outside_outline $xc $y1] } {
            set cut [list [expr { $x0 - $spacing }] [expr { $y0 - $spacing }] [expr { $x1 + $spacing }] $y1]
          }
        }
        if { $cut ne {} } {
          break
        }
      }
      if { $cut eq {} } {
        puts stderr "HANDOFF FAIL: pin $name on $layer at ([microns $x0] [microns $y0]) ([microns $x1] [microns $y1]) is not on the outline edge"
        exit 1
      }

      # The opening must lie inside the L with its mouth on the same edge.
      lassign $cut cx0 cy0 cx1 cy1
      if { [covered_area $cut] != ($cx1 - $cx0) * ($cy1 - $cy0)
           || ($xa == $xb && ($cy0 < min($ya, $yb) || $cy1 > max($ya, $yb)))
           || ($ya == $yb && ($cx0 < min($xa, $xb) || $cx1 > max($xa, $xb))) } {
        puts stderr "HANDOFF FAIL: the opening of pin $name on $layer, [join [lmap value $cut { microns $value }]], leaves the outline or its edge"
        exit 1
      }
      dict lappend cuts $layer $cut
      set net [$bterm getNet]
      lappend openings [list $layer $edge $cut [expr { $net eq "NULL" ? "" : [$net getName] }]]
    }
  }
}

# ----------------------------------------------------------------------------
# Block metal in the openings
# ----------------------------------------------------------------------------
# Wires of other nets can pass within an opening, as close as the block's own
# minimum spacing to the pin. Every wire, special wire and via shape of
# another net on the opening's layer is written back as an obstruction,
# clipped to the opening, so that a parent wire is kept out of it. Metal of
# the pin's own net stays open.
set reach [dict create]
set index 0
foreach opening $openings {
  lassign $opening layer edge cut net
  set key [list $layer {*}$edge]
  if { [dict exists $reach $key] } {
    lassign [dict get $reach $key] bound members
    lassign $bound bx0 by0 bx1 by1
    lassign $cut cx0 cy0 cx1 cy1
    set bound [list [expr { min($bx0, $cx0) }] [expr { min($by0, $cy0) }] \
                    [expr { max($bx1, $cx1) }] [expr { max($by1, $cy1) }]]
  } else {
    set bound $cut
    set members {}
  }
  lappend members [list $index $cut $net]
  dict set reach $key [list $bound $members]
  incr index
}

set metal [dict create]
set filled [dict create]

proc clip { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr { max($ax0, $bx0) }]
  set y0 [expr { max($ay0, $by0) }]
  set x1 [expr { min($ax1, $bx1) }]
  set y1 [expr { min($ay1, $by1) }]
  if { $x0 < $x1 && $y0 < $y1 } {
    return [list $x0 $y0 $x1 $y1]
  }
  return {}
}

proc write_back { layer rect net } {
  dict for {key group} $::reach {
    if { [lindex $key 0] ne $layer || [clip [lindex $group 0] $rect] eq {} } {
      continue
    }
    foreach member [lindex $group 1] {
      lassign $member index cut owner
      if { $owner eq $net } {
        continue
      }
      set piece [clip $cut $rect]
      if { $piece ne {} } {
        dict lappend ::metal $layer $piece
        dict set ::filled $index 1
      }
    }
  }
}

proc write_back_via { via x y net } {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" } {
      write_back [$layer getName] [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
                                        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]] $net
    }
  }
}

set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $walker begin $wire
    while { [$walker next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        write_back_via $via {*}[$shape getViaXY] $name
      } else {
        write_back [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $name
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        write_back_via $via {*}[$box getViaXY] $name
      } else {
        write_back [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $name
      }
    }
  }
}

# Pieces inside another piece are dropped, and the rest sorted, so that the
# abstract does not follow the order of the database.
dict for {layer rects} $metal {
  set kept {}
  foreach rect [lsort -unique $rects] {
    set inside 0
    foreach other $rects {
      if { $other ne $rect && [clip $other $rect] eq $rect } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      lappend kept $rect
    }
  }
  foreach position {3 2 1 0} {
    set kept [lsort -integer -index $position $kept]
  }
  dict set metal $layer $kept
}

# Intervals of one band less the openings that cross it
proc subtract { intervals openings } {
  set result {}
  foreach interval $intervals {
    lassign $interval low high
    foreach opening [lsort -integer -index 0 $openings] {
      lassign $opening opening_low opening_high
      if { $opening_high <= $low || $opening_low >= $high } {
        continue
      }
      if { $opening_low > $low } {
        lappend result [list $low $opening_low]
      }
      set low [expr { max($low, $opening_high) }]
    }
    if { $low < $high } {
      lappend result [list $low $high]
    }
  }
  return $result
}

# Obstruction of one layer: the outline less its openings, as rectangles
# from bands that are merged where they match
proc obstruction { openings } {
  set ys {}
  foreach rect [concat $::outline $openings] {
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set ys [lsort -integer -unique $ys]
  set groups {}
  for { set i 0 } { $i < [llength $ys] - 1 } { incr i } {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr { $i + 1 }]]
    set base {}
    foreach rect $::outline {
      if { [lindex $rect 1] <= $y0 && [lindex $rect 3] >= $y1 } {
        lappend base [list [lindex $rect 0] [lindex $rect 2]]
      }
    }
    set crossing {}
    foreach rect $openings {
      if { [lindex $rect 1] <= $y0 && [lindex $rect 3] >= $y1 } {
        lappend crossing [list [lindex $rect 0] [lindex $rect 2]]
      }
    }
    set intervals [subtract [lsort -integer -index 0 $base] $crossing]
    set last [lindex $groups end]
    if { $last ne {} && [lindex $last 1] == $y0 && [lindex $last 2] eq $intervals } {
      lset groups end 1 $y1
    } else {
      lappend groups [list $y0 $y1 $intervals]
    }
  }
  set rects {}
  foreach group $groups {
    lassign $group y0 y1 intervals
    foreach interval $intervals {
      lappend rects [list [lindex $interval 0] $y0 [lindex $interval 1] $y1]
    }
  }
  return $rects
}

# ----------------------------------------------------------------------------
# Obstructions of the LEF
# ----------------------------------------------------------------------------
set channel [open $lef_out.full r]
set lines [split [read $channel] \n]
close $channel

set output {}
set written [dict create]
set in_obs 0
set layer ""
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
    lappend output "  # The outline is an L: the obstructions close every layer over the"
    lappend output "  # outline's [llength $outline] rectangles below and leave the notch open. Pad is open."
    if { [dict size $cuts] > 0 } {
      lappend output "  # On [join [lsort [dict keys $cuts]] { and }] each signal pin is open to its edge, one spacing"
      lappend output "  # wide beside the pin and behind its inner end."
    }
    if { [dict size $metal] > 0 } {
      lappend output "  # Wires and vias of other nets inside an opening are obstructions."
    }
    lappend output $line
    continue
  }
  if { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
  }
  if { !$in_obs } {
    lappend output $line
    continue
  }
  if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    if { $layer ne "Pad" } {
      lappend output $line
    }
    continue
  }
  if { [regexp {^\s*RECT\s+(.*\S)\s*;} $line -> coordinates] } {
    if { [join [lmap value $coordinates { format %g $value }]] ne $full_rect } {
      puts stderr "HANDOFF FAIL: obstruction '$coordinates' on $layer is not the whole die"
      exit 1
    }
    if { $layer eq "Pad" } {
      continue
    }
    set pieces $outline
    if { [dict exists $cuts $layer] } {
      set pieces [obstruction [dict get $cuts $layer]]
      dict set written $layer [llength $pieces]
      if { [dict exists $metal $layer] } {
        lappend pieces {*}[dict get $metal $layer]
      }
    }
    foreach rect $pieces {
      lappend output "     RECT  [join [lmap value $rect { microns $value }]] ;"
    }
    continue
  }
  puts stderr "HANDOFF FAIL: cannot read obstruction line '$line'"
  exit 1
}

foreach layer [dict keys $cuts] {
  if { ![dict exists $written $layer] } {
    puts stderr "HANDOFF FAIL: the abstract has no obstruction on $layer to open for its pins"
    exit 1
  }
}

set channel [open $lef_out w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $lef_out.full
puts "handoff: abstract with the outline as [llength $outline] obstruction rectangles a layer"
foreach layer [lsort [dict keys $cuts]] {
  puts "handoff: [llength [dict get $cuts $layer]] pin openings on $layer, [dict get $written $layer] obstruction rectangles"
}
foreach layer [lsort [dict keys $metal]] {
  set count 0
  foreach index [dict keys $filled] {
    if { [lindex $openings $index 0] eq $layer } {
      incr count
    }
  }
  puts "handoff: [llength [dict get $metal $layer]] shapes of other nets written back into $count pin openings on $layer"
}
