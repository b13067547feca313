# ============================================================================
# pdn_m8.tcl : M8 straps laid over rails of their own net
# ============================================================================

# Each M8 strap covers one M2 rail segment of its own net, centred on it, and
# joins the rail and M9 through the rail's own stacks at every M9 strap of
# that net. The strap is narrow enough to keep the deck's M8 spacing to the
# stack patches of the other net's rails, 0.27 um to either side, so no M8
# shape of one net stands over a stack of the other, and no stack is lost
# to M8 (specification section 9).
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m2    [$tech findLayer M2]
set m8    [$tech findLayer M8]
set dbu   [$block getDbUnitsPerMicron]

set strap_width [expr { int(round($::env(M8_STRAP_WIDTH) * $dbu)) }]
set pitch_rows  $::env(M8_PITCH_ROWS)
set first_row   $::env(M8_FIRST_ROW)
set core        [$block getCoreArea]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

# Rail rows that carry a strap: one of each net in every pitch, an odd
# number of rows apart so that the two lie on rails of different nets
set strap_rows [list $first_row [expr { $first_row + $pitch_rows / 2 + 1 }]]

# Stack positions on each rail, from the cuts between M2 and M3
set stacks [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getTechVia]
      if { $via eq "NULL" || $via eq "" } {
        set via [$box getBlockVia]
      }
      if { [[$via getBottomLayer] getName] != "M2" } {
        continue
      }
      dict lappend stacks "$net_name [expr { ([$box yMin] + [$box yMax]) / 2 }]" \
        [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
}

# Straps over the chosen rail segments that reach M9 at least once
set straps 0
set skipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $m2 || [$box getWireShapeType] != "FOLLOWPIN" } {
        continue
      }
      set y   [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set row [expr { int(round(double($y - [$core yMin]) / $row_height)) }]
      if { ($row % $pitch_rows) ni $strap_rows } {
        continue
      }
      lappend rails [list [$box xMin] [$box xMax] $y]
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail x0 x1 y
    set fed 0
    if { [dict exists $stacks "$net_name $y"] } {
      foreach x [dict get $stacks "$net_name $y"] {
        if { $x > $x0 && $x < $x1 } {
          set fed 1
        }
      }
    }
    if { !$fed } {
      incr skipped
      continue
    }
    odb::dbSBox_create $swire $m8 $x0 [expr { $y - $strap_width / 2 }] \
      $x1 [expr { $y + $strap_width / 2 }] STRIPE
    incr straps
  }
}
utl::info FLW 946 "M8 straps: $straps over rail segments of rows [join $strap_rows { and }] of every $pitch_rows, $skipped segments without a stack left bare"
if { $straps == 0 } {
  utl::error FLW 947 "No M8 strap was laid."
}
