# ============================================================================
# pdn.tcl : power grid, M1 and M2 rails, M8 and M9 straps
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu { value } {
  return [expr { int(round($value * [[ord::get_db_block] getDbUnitsPerMicron])) }]
}

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------
# Each pitch holds a VSS and a VDD strap, half a pitch apart
set strap_width  1.6
set m9_pitch     10.8

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]

# A strap that crosses an inner core edge of the L is cut back to the lower
# arm, and the rail ends beside the notch then lose their nearest stack. The
# offset is therefore set so that the inner core edge falls in the middle of
# the gap between two straps.
set die    [$block getDieArea]
set margin [um [expr { [$core xMin] - [$die xMin] }]]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set inner_x [expr { [um $x] - $margin }]
  }
}
set half      [expr { $m9_pitch / 2.0 }]
set m9_offset [expr { fmod($inner_x - $core_x0 - $half / 2.0, $half) }]
if { $m9_offset < $strap_width } {
  set m9_offset [expr { $m9_offset + $half }]
}
set m9_offset [expr { round($m9_offset * 1000.0) / 1000.0 }]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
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
