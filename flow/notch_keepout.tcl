# ============================================================================
# notch_keepout.tcl : wide spacing from the notch during detailed routing
# ============================================================================

# The notch obstructions count as wide metal, which the kit spaces 0.072 um
# from any wire on M4 to M7. The router held a patch 0.071 um from the notch
# edge on M4, so strips of that width are laid beside the notch obstructions
# on those layers for detailed routing, and removed after it by
# detail_route_done.tcl. Pin pockets stay open, because only the obstruction
# pieces that reach the notch edge get a strip.
set block [ord::get_db_block]

set notch_x {}
set notch_y {}
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if { $x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] } {
    set notch_x $x
    set notch_y $y
  }
}
if { $notch_x eq {} } {
  utl::error FLW 951 "The die has no inner corner."
}

set ::notch_keepouts {}
set big [expr { 1000 * [$block getDbUnitsPerMicron] }]
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
    continue
  }
  if { [$box xMin] < $notch_x || [$box yMin] < $notch_y } {
    continue
  }
  set width [$layer findV55Spacing $big $big]
  if { $width <= [$layer getSpacing] } {
    continue
  }
  set strips {}
  if { [$box xMin] == $notch_x } {
    lappend strips [list [expr { $notch_x - $width }] [$box yMin] $notch_x [$box yMax]]
  }
  if { [$box yMin] == $notch_y } {
    lappend strips [list [$box xMin] [expr { $notch_y - $width }] [$box xMax] $notch_y]
  }
  if { [$box xMin] == $notch_x && [$box yMin] == $notch_y } {
    lappend strips [list [expr { $notch_x - $width }] [expr { $notch_y - $width }] $notch_x $notch_y]
  }
  foreach strip $strips {
    lappend ::notch_keepouts [odb::dbObstruction_create $block $layer {*}$strip]
  }
}
if { [llength $::notch_keepouts] == 0 } {
  utl::error FLW 952 "No keep-out was laid beside the notch."
}
utl::info FLW 953 "Notch keep-outs: [llength $::notch_keepouts] strips on M4 to M7 for detailed routing."
