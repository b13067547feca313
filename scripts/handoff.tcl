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

# Rectangles of the outline, one per band between the polygon's y values
set points [$block getDieAreaPolygon]
set points [$points getPoints]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set rects {}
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
    lappend rects [format "%.3f %.3f %.3f %.3f" \
      [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
      [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
  }
}

set full_rect [format "%g %g %g %g" \
  [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]

set channel [open $lef_out.full r]
set lines [split [read $channel] \n]
close $channel

set output {}
set in_obs 0
set layer ""
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
    lappend output "  # The outline is an L: the obstructions close every layer over the"
    lappend output "  # outline's [llength $rects] rectangles below and leave the notch open. Pad is open."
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
    if { $layer ne "Pad" } {
      foreach rect $rects {
        lappend output "     RECT  $rect ;"
      }
    }
    continue
  }
  puts stderr "HANDOFF FAIL: cannot read obstruction line '$line'"
  exit 1
}

set channel [open $lef_out w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $lef_out.full
puts "handoff: abstract with the outline as [llength $rects] obstruction rectangles a layer"
