# ============================================================================
# pdn.tcl : power grid, M1 and M2 rails, M8 and M9 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set core  [$block getCoreArea]
set m8    [[[ord::get_db] getTech] findLayer M8]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu { value } {
  return [expr { int(round($value * [[ord::get_db_block] getDbUnitsPerMicron])) }]
}

# ----------------------------------------------------------------------------
# Strap plan
# ----------------------------------------------------------------------------
# Each pitch holds a VSS and a VDD strap, half a pitch apart
set strap_width  1.6
set m9_pitch     10.8
set m8_pitch     10.8
set gap_margin   1.0
set band_margin  0.5
set halo_x       $::env(MACRO_ROWS_HALO_X)
set halo_y       $::env(MACRO_ROWS_HALO_Y)

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Strap offsets from the notch
# A strap that crosses an inner core edge of the L is cut back to the lower
# arm, and the rail ends beside the notch then lose their nearest stack. The
# offsets are therefore set so that the inner core edges of both arms fall in
# the middle of the gap between two straps.
set die    [$block getDieArea]
set margin [um [expr { [$core xMin] - [$die xMin] }]]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set inner_x [expr { [um $x] - $margin }]
    set inner_y [expr { [um $y] - $margin }]
  }
}
proc mid_gap_offset { start edge pitch width } {
  set half [expr { $pitch / 2.0 }]
  set offset [expr { fmod($edge - $start - $half / 2.0, $half) }]
  if { $offset < $width } {
    set offset [expr { $offset + $half }]
  }
  return [expr { round($offset * 1000.0) / 1000.0 }]
}
set m9_offset [mid_gap_offset $core_x0 $inner_x $m9_pitch $strap_width]
set m8_offset [mid_gap_offset $core_y0 $inner_y $m8_pitch $strap_width]
utl::info FLW 942 [format "Strap offsets M9 %.3f um, M8 %.3f um, inner core edges at x %.3f and y %.3f" \
  $m9_offset $m8_offset $inner_x $inner_y]

# ----------------------------------------------------------------------------
# M8 gaps
# ----------------------------------------------------------------------------
# A horizontal M8 strap covers the rails beneath it along its whole length,
# and a via stack from those rails to M9 cannot pass it. Each M8 strap is
# therefore cut at every third M9 pair, one pair further along for each strap
# up the core, so that every rail under a piece reaches both nets in the next
# gap. Temporary M8 blockages cut the gaps while the mesh is built, and are
# removed before the rails are joined to M9.
# M8_GAP_EVERY (M9 pairs, 3 by default) sets how often; 0 builds no M8 at
# all, so that every rail reaches M9 at every strap. At 2 each piece would
# touch only one strap of its net, and the grid builder drops them all.
set gap_every [expr { [info exists ::env(M8_GAP_EVERY)] ? $::env(M8_GAP_EVERY) : 3 }]
set blockages {}

set strap_index 0
for { set y [expr { $core_y0 + $m8_offset }] } { $gap_every > 0 && $y + $strap_width < $core_y1 } \
    { set y [expr { $y + $m8_pitch / 2.0 }] } {
  for { set pair [expr { $strap_index % $gap_every }] } \
      { $core_x0 + $m9_offset + $pair * $m9_pitch < $core_x1 } { incr pair $gap_every } {
    set gap_x0 [expr { $core_x0 + $m9_offset + $pair * $m9_pitch - $gap_margin }]
    set gap_x1 [expr { $gap_x0 + $m9_pitch / 2.0 + $strap_width + 2 * $gap_margin }]
    lappend blockages [odb::dbObstruction_create $block $m8 \
      [dbu $gap_x0] [dbu [expr { $y - $band_margin }]] \
      [dbu $gap_x1] [dbu [expr { $y + $strap_width + $band_margin }]]]
  }
  incr strap_index
}

# No M8 piece within one M9 pitch of a row end, where the rails beyond the
# last stack would be fed from one side only
set end_margin [expr { $m9_pitch + $strap_width }]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend blockages [odb::dbObstruction_create $block $m8 \
    [$box xMin] [$box yMin] [expr { [$box xMin] + [dbu $end_margin] }] [$box yMax]]
  lappend blockages [odb::dbObstruction_create $block $m8 \
    [expr { [$box xMax] - [dbu $end_margin] }] [$box yMin] [$box xMax] [$box yMax]]
}

# No M8 over the bank rows of either arm. The channel rails are only 15 um
# long and could miss every gap.
set arms [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set box [$inst getBBox]
  set arm [$box yMin]
  if { [dict exists $arms $arm] } {
    lassign [dict get $arms $arm] x0 y0 x1 y1
    dict set arms $arm [list [expr { min($x0, [$box xMin]) }] $y0 [expr { max($x1, [$box xMax]) }] $y1]
  } else {
    dict set arms $arm [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {arm box} $arms {
  lassign $box x0 y0 x1 y1
  lappend blockages [odb::dbObstruction_create $block $m8 \
    [expr { $x0 - [dbu $halo_x] }] [expr { $y0 - [dbu $halo_y] }] \
    [expr { $x1 + [dbu $halo_x] }] [expr { $y1 + [dbu $halo_y] }]]
}

# ----------------------------------------------------------------------------
# M8 and M9 mesh
# ----------------------------------------------------------------------------
if { $gap_every > 0 } {
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name mesh -voltage_domains CORE
  add_pdn_stripe -grid mesh -layer M8 -width $strap_width -pitch $m8_pitch -offset $m8_offset \
    -spacing [expr { $m8_pitch / 2.0 - $strap_width }]
  add_pdn_stripe -grid mesh -layer M9 -width $strap_width -pitch $m9_pitch -offset $m9_offset \
    -spacing [expr { $m9_pitch / 2.0 - $strap_width }]
  add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
  pdngen
}

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if { $gap_every > 0 } {
  pdngen -reset
}

# ----------------------------------------------------------------------------
# Rails and bank pins
# ----------------------------------------------------------------------------
# The M9 straps are given again so that the rails have a layer to join. They
# lie on the mesh straps, and a stack goes in wherever no M8 piece is above.
# Cuts at the default pitch break cut spacing in the kit, hence 0.114 um. A
# stack is at most four cuts wide. A full row under a 1.6 um strap leaves M7
# patches wider than the 0.64 um that M7 allows across its direction, and five
# cuts make M5 patches 0.48 um wide, an even multiple of its minimum width,
# which the kit forbids.
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr { $m9_pitch / 2.0 - $strap_width }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# The banks' supply pins are M4 bars across the whole macro, joined by stacks
# to the M9 straps above. The bank grid has no halo, because a strap inside
# the halo of an abutting bank got no stacks to either bank.
define_pdn_grid -macro -cells {fakeram_256x64} -name bank -voltage_domains CORE \
  -halo {0 0}
add_pdn_connect -grid bank -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
