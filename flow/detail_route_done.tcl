# ============================================================================
# detail_route_done.tcl : steps after detailed routing
# ============================================================================

# A grade's hold round routes with the notch keep-outs still in place
if { [info exists ::env(ROUTE_HOLD_TCL)] && $::env(ROUTE_HOLD_TCL) ne "" } {
  source $::env(ROUTE_HOLD_TCL)
}

# Notch keep-outs of notch_keepout.tcl
if { ![info exists ::notch_keepouts] || [llength $::notch_keepouts] == 0 } {
  utl::error FLW 954 "The notch keep-outs are not known in this session."
}
foreach obstruction $::notch_keepouts {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 955 "Notch keep-outs removed: [llength $::notch_keepouts]."
set ::notch_keepouts {}
