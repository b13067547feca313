# ============================================================================
# hold_classes.tcl : hold repair cells by the endpoint they protect
# ============================================================================

proc fail { message } {
  puts stderr "HOLD CLASSES FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# HOLD_LIBS_SLOW and HOLD_LIBS_FAST, HOLD_DB, HOLD_SDC, HOLD_SPEF, HOLD_CHAINS
# (the chain file of the stitch step), HOLD_TABLE (one line a cell) and
# HOLD_SUMMARY. The constraints are read as the flow reads them for repair.
define_corners slow fast
foreach corner {slow fast} {
  foreach library [need HOLD_LIBS_[string toupper $corner]] {
    if { ![file isfile $library] } {
      fail "library $library is missing"
    }
    read_liberty -corner $corner $library
  }
}
read_db [need HOLD_DB]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc [need HOLD_SDC]
foreach corner {slow fast} {
  read_spef -corner $corner [need HOLD_SPEF]
}
set_propagated_clock [all_clocks]

set chain_of    [dict create]
set chain_order [dict create]
set chain_file [open [need HOLD_CHAINS]]
foreach line [split [read $chain_file] "\n"] {
  if { [regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name] } {
    set name [string map {\\ ""} $name]
    dict set chain_of $name $chain
    dict lappend chain_order $chain $name
  }
}
close $chain_file
if { [dict size $chain_of] == 0 } {
  fail "no chain members in $::env(HOLD_CHAINS)"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc leaf_of { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    return ""
  }
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver ne "NULL" } {
        return [[$driver getInst] getName]
      }
    }
  }
  return ""
}

proc branch_of { leaf_name } {
  set inst [[ord::get_db_block] findInst $leaf_name]
  for { set depth 0 } { $depth < 32 && $inst ne "NULL" } { incr depth } {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
  }
  return $leaf_name
}

proc location_of { inst_name } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    return {0 0}
  }
  return [$inst getLocation]
}

proc distance { first second } {
  lassign [location_of $first] x1 y1
  lassign [location_of $second] x2 y2
  return [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu) }]
}

# ----------------------------------------------------------------------------
# Classify
# ----------------------------------------------------------------------------
set table [open [need HOLD_TABLE] w]
puts $table "cell\tclass\tstart\tend\tslack_ps\tlaunch_leaf\tcapture_leaf\tleaf_distance_um"

set counts   [dict create]
set held_at  [dict create]
set same     [dict create]
set cells    0
set unsolved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match hold* $name] } {
    continue
  }
  incr cells
  set input [get_pins -quiet "$name/A"]
  set path [lindex [find_timing_paths -through $input -path_delay min -group_path_count 1] 0]
  if { $path eq "" } {
    incr unsolved
    puts $table "$name\tunconstrained\t-\t-\t-\t-\t-\t-"
    dict incr counts unconstrained
    continue
  }

  set start_pin [get_property $path startpoint]
  set end_pin   [get_property $path endpoint]
  set start     [get_full_name $start_pin]
  set end       [get_full_name $end_pin]
  set slack     [format %.1f [get_property $path slack]]

  set start_inst [file dirname $start]
  set end_inst   [file dirname $end]
  set end_port   [expr { [string first / $end] < 0 }]
  set start_port [expr { [string first / $start] < 0 }]
  set end_lib_pin [file tail $end]
  set end_master ""
  if { !$end_port } {
    set end_master [[[$block findInst $end_inst] getMaster] getName]
  }

  set launch_leaf  [expr { $start_port ? "-" : [leaf_of $start_inst] }]
  set capture_leaf [expr { $end_port ? "-" : [leaf_of $end_inst] }]
  set leaf_distance "-"
  if { $launch_leaf ne "-" && $capture_leaf ne "-" && $launch_leaf ne "" && $capture_leaf ne "" } {
    set leaf_distance [format %.1f [distance $launch_leaf $capture_leaf]]
  }

  if { $start_port && [string match scan_in* $start] } {
    set class scan_input
  } elseif { $end_lib_pin eq "SI" } {
    if { !$start_port && [dict exists $chain_of $start_inst] && [dict exists $chain_of $end_inst]
         && [dict get $chain_of $start_inst] == [dict get $chain_of $end_inst] } {
      set class scan_link
    } else {
      set class scan_other
    }
  } elseif { $end_master eq "fakeram_256x64" } {
    set class sram_input
  } elseif { $start_port && $start eq "scan_en" } {
    set class scan_enable
  } elseif { $start_port } {
    set class input_port
  } elseif { $end_port } {
    set class output_port
  } elseif { [regexp {(sync|rst)_stage[12]} $end_inst] } {
    set class synchronizer
  } elseif { [get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]] } {
    set class crossing
  } else {
    set class functional
  }
  dict incr counts $class
  if { $class eq "scan_link" } {
    dict incr held_at $end_inst
  }
  if { $launch_leaf ne "-" && $launch_leaf eq $capture_leaf } {
    dict incr same $class
  }
  puts $table "$name\t$class\t$start\t$end\t$slack\t$launch_leaf\t$capture_leaf\t$leaf_distance"
}
close $table

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open [need HOLD_SUMMARY] w]
puts $summary [format "%-16s %6s %10s" class cells same_leaf]
foreach class [lsort [dict keys $counts]] {
  set on_leaf [expr { [dict exists $same $class] ? [dict get $same $class] : 0 }]
  puts $summary [format "%-16s %6d %10d" $class [dict get $counts $class] $on_leaf]
}
puts $summary [format "%-16s %6d" total $cells]

# Scan links by the clock leaves of their two flops
set links [dict create]
dict for {chain members} $chain_order {
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    set launch_leaf  [leaf_of $launch]
    set capture_leaf [leaf_of $capture]
    if { $launch_leaf eq $capture_leaf } {
      set relation same_leaf
    } elseif { [branch_of $launch_leaf] eq [branch_of $capture_leaf] } {
      set relation other_leaf
    } else {
      set relation other_branch
    }
    dict incr links $relation,links
    if { [dict exists $held_at $capture] } {
      dict incr links $relation,held
      dict incr links $relation,cells [dict get $held_at $capture]
    }
  }
}
puts $summary ""
puts $summary [format "%-16s %6s %10s %10s" scan_links links held cells]
foreach relation {same_leaf other_leaf other_branch} {
  set row {}
  foreach field {links held cells} {
    lappend row [expr { [dict exists $links $relation,$field] ? [dict get $links $relation,$field] : 0 }]
  }
  puts $summary [format "%-16s %6d %10d %10d" $relation {*}$row]
}
close $summary

if { $cells == 0 } {
  fail "no hold repair cells (hold*) in the design"
}
if { $unsolved > 0 } {
  fail "$unsolved hold repair cells lie on no timed path"
}
puts "hold classes: $cells cells classified"
