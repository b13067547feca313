# ============================================================================
# parent_route.tcl : parent routing test of the hand-off abstract
# ============================================================================

proc fail { message } {
  puts "parent route: FAIL, $message"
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
set lef_file [need PARENT_LEF]
set work     [need PARENT_DIR]
set platform [need FLOW_HOME]/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set tracks   $platform/openRoad/make_tracks.tcl
foreach file [list $lef_file $tech_lef $cell_lef $tracks] {
  if { ![file isfile $file] } {
    fail "input $file is missing"
  }
}
file mkdir $work
if { [info exists ::env(PARENT_THREADS)] } {
  set_thread_count $::env(PARENT_THREADS)
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $lef_file

# The parent DEF below is written in nanometres.
if { [[ord::get_db_tech] getDbUnitsPerMicron] != 1000 } {
  fail "the technology does not have 1000 database units a micron"
}

set db     [ord::get_db]
set master [$db findMaster citrine_ibc]
if { $master eq "NULL" } {
  fail "$lef_file has no macro citrine_ibc"
}
set buffer_master BUFx2_ASAP7_75t_R
if { [$db findMaster $buffer_master] eq "NULL" } {
  fail "the cell library has no $buffer_master"
}

# ----------------------------------------------------------------------------
# Parent floorplan
# ----------------------------------------------------------------------------
# The block is placed 8.64 um in from the lower-left corner, a common
# multiple of every track pitch and the row height, so that its pins stay on
# the parent's tracks. The parent ends at the block's upper and right edges,
# and the notch is parent area with rows of its own.
set margin 8640
set width  [$master getWidth]
set height [$master getHeight]
set die_x  [expr { $margin + $width }]
set die_y  [expr { $margin + $height }]
set notch_x [expr { $margin + $width / 2 }]
set notch_y [expr { $margin + $height / 2 }]

set site_width 54
set row_height 270
set row_x0 [expr { $notch_x + 1080 }]
set row_y0 [expr { $notch_y + 1080 }]
set row_sites [expr { ($die_x - 1080 - $row_x0) / $site_width }]
set row_count [expr { ($die_y - 1080 - $row_y0) / $row_height }]

# ----------------------------------------------------------------------------
# Nets to the block pins
# ----------------------------------------------------------------------------
# Every signal pin gets one net. Bottom and left pins go to a parent pin on
# the die edge straight beyond them, on the same layer and track. Pins on
# the notch edges go to a buffer in the notch, placed a few um in from the
# edge. Buffers of the horizontal notch edge are shifted right by 6.48 um to
# clear the columns of the vertical edge near the inner corner.
set io_pins    {}
set buffers    {}
set nets       {}
set index      [dict create bottom 0 left 0 notch_horizontal 0 notch_vertical 0]
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$mterm getName]
  set mpins [$mterm getMPins]
  if { [llength $mpins] == 0 || [llength [[lindex $mpins 0] getGeometry]] == 0 } {
    fail "block pin $name has no shape"
  }
  set box   [lindex [[lindex $mpins 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # Nearest edge of the L, the notch pins of release 1.0 standing back from theirs
  set distances [dict create bottom $y0 left $x0]
  if { $x0 >= $width / 2 && $y1 <= $height / 2 } {
    dict set distances notch_horizontal [expr { $height / 2 - $y1 }]
  }
  if { $y0 >= $height / 2 && $x1 <= $width / 2 } {
    dict set distances notch_vertical [expr { $width / 2 - $x1 }]
  }
  lassign [lsort -stride 2 -index 1 -integer $distances] edge gap
  if { $gap > 1000 } {
    fail "block pin $name is more than 1 um from the bottom, left and notch edges"
  }
  set count [dict get $index $edge]
  dict incr index $edge

  set net "n_$name"
  set direction [$mterm getIoType]
  switch $edge {
    bottom {
      lappend io_pins [list $net $direction $layer \
        [expr { $margin + $x0 }] 0 [expr { $margin + $x1 }] [expr { $y1 - $y0 }]]
      set other "( PIN $net )"
    }
    left {
      lappend io_pins [list $net $direction $layer \
        0 [expr { $margin + $y0 }] [expr { $x1 - $x0 }] [expr { $margin + $y1 }]]
      set other "( PIN $net )"
    }
    notch_horizontal {
      set x [expr { $margin + ($x0 + $x1) / 2 + 6480 }]
      set row [expr { 4 + 4 * ($count % 3) }]
      lappend buffers [list buffer_h$count $x $row]
      set other "( buffer_h$count [expr { $direction eq "OUTPUT" ? "A" : "Y" }] )"
    }
    notch_vertical {
      set x [expr { $notch_x + 2160 + 1080 * ($count % 3) }]
      set row [expr { (($margin + ($y0 + $y1) / 2) - $row_y0) / $row_height }]
      if { $row < 0 } {
        fail "block pin $name lies below the rows of the notch"
      }
      lappend buffers [list buffer_v$count $x $row]
      set other "( buffer_v$count [expr { $direction eq "OUTPUT" ? "A" : "Y" }] )"
    }
  }
  lappend nets [list $net "( u_block $name ) $other"]
}
if { [llength $nets] == 0 } {
  fail "the block has no signal pins"
}

# ----------------------------------------------------------------------------
# Parent DEF
# ----------------------------------------------------------------------------
set def_file $work/parent.def
set channel [open $def_file w]
puts $channel "VERSION 5.8 ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DESIGN parent ;"
puts $channel "UNITS DISTANCE MICRONS 1000 ;"
puts $channel "DIEAREA ( 0 0 ) ( $die_x $die_y ) ;"
for { set row 0 } { $row < $row_count } { incr row } {
  set orient [expr { $row % 2 ? "N" : "FS" }]
  puts $channel "ROW notch_row_$row asap7sc7p5t $row_x0 [expr { $row_y0 + $row * $row_height }] $orient DO $row_sites BY 1 STEP $site_width 0 ;"
}
puts $channel "COMPONENTS [expr { 1 + [llength $buffers] }] ;"
puts $channel "    - u_block citrine_ibc + FIXED ( $margin $margin ) N ;"
foreach buffer $buffers {
  lassign $buffer name x row
  if { $row >= $row_count } {
    fail "buffer $name falls above the rows of the notch"
  }
  set x [expr { $row_x0 + (($x - $row_x0) / $site_width) * $site_width }]
  set orient [expr { $row % 2 ? "N" : "FS" }]
  puts $channel "    - $name $buffer_master + FIXED ( $x [expr { $row_y0 + $row * $row_height }] ) $orient ;"
}
puts $channel "END COMPONENTS"
puts $channel "PINS [llength $io_pins] ;"
foreach pin $io_pins {
  lassign $pin net direction layer x0 y0 x1 y1
  set xc [expr { ($x0 + $x1) / 2 }]
  set yc [expr { ($y0 + $y1) / 2 }]
  puts $channel "    - $net + NET $net + DIRECTION $direction + USE SIGNAL"
  puts $channel "      + LAYER $layer ( [expr { $x0 - $xc }] [expr { $y0 - $yc }] ) ( [expr { $x1 - $xc }] [expr { $y1 - $yc }] )"
  puts $channel "      + FIXED ( $xc $yc ) N ;"
}
puts $channel "END PINS"
puts $channel "NETS [llength $nets] ;"
foreach net $nets {
  puts $channel "    - [lindex $net 0] [lindex $net 1] + USE SIGNAL ;"
}
puts $channel "END NETS"
puts $channel "END DESIGN"
close $channel

read_def $def_file
source $tracks

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7
global_route -congestion_report_file $work/congestion.rpt

set drc_file $work/parent_route.drc
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_def $work/parent_routed.def

# ----------------------------------------------------------------------------
# Connectivity and obstructions
# ----------------------------------------------------------------------------
# A net counts as routed when its wire joins both of its terminals: shapes on
# one layer that touch are joined, and a via joins its own shapes. The
# router does not mark a wire that enters a block obstruction next to a pin
# of that block, so every wire shape is also held to the obstructions here.
proc touching { a b } {
  return [expr { [lindex $a 0] eq [lindex $b 0]
                 && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]
                 && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4] }]
}

proc overlapping { a b } {
  return [expr { [lindex $a 0] eq [lindex $b 0]
                 && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]
                 && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4] }]
}

proc root { parents node } {
  while { [lindex $parents $node] != $node } {
    set node [lindex $parents $node]
  }
  return $node
}

set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer ne "NULL" && [$layer getType] eq "ROUTING" } {
    lappend obstructions [list [$layer getName] \
      [expr { $margin + [$box xMin] }] [expr { $margin + [$box yMin] }] \
      [expr { $margin + [$box xMax] }] [expr { $margin + [$box yMax] }]]
  }
}
if { [llength $obstructions] == 0 } {
  fail "the block has no obstructions on routing layers"
}

set block   [ord::get_db_block]
set routed  0
set crossed 0
set open_nets    {}
set crossed_nets {}
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net_entry $nets {
  set net [$block findNet [lindex $net_entry 0]]

  # Terminal shapes, named by terminal, then wire shapes, unnamed
  set shapes {}
  set owners {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend owners [$iterm getName]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend owners [$bterm getName]
      }
    }
  }
  set first_wire [llength $shapes]
  set via_links {}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $walker begin $wire
    while { [$walker next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set link {}
        foreach box [$via getBoxes] {
          lappend link [llength $shapes]
          lappend shapes [list [[$box getTechLayer] getName] \
            [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
            [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
          lappend owners ""
        }
        lappend via_links $link
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend owners ""
      }
    }
  }

  # Wire shapes inside a block obstruction
  set inside 0
  foreach wire_shape [lrange $shapes $first_wire end] {
    foreach obstruction $obstructions {
      if { [overlapping $wire_shape $obstruction] } {
        set inside 1
        break
      }
    }
  }
  if { $inside } {
    incr crossed
    lappend crossed_nets [$net getName]
  }

  # Components of touching shapes
  set count [llength $shapes]
  set parents {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend parents $i
  }
  set joins {}
  for { set i 0 } { $i < $count } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      if { [touching [lindex $shapes $i] [lindex $shapes $j]] } {
        lappend joins [list $i $j]
      }
    }
  }
  foreach link $via_links {
    foreach other [lrange $link 1 end] {
      lappend joins [list [lindex $link 0] $other]
    }
  }
  foreach join $joins {
    set a [root $parents [lindex $join 0]]
    set b [root $parents [lindex $join 1]]
    if { $a != $b } {
      lset parents $a $b
    }
  }

  # Both terminals must have a shape in one component
  set components [dict create]
  for { set i 0 } { $i < $first_wire } { incr i } {
    dict lappend components [lindex $owners $i] [root $parents $i]
  }
  set joined 0
  foreach candidate [lsort -unique [concat {*}[dict values $components]]] {
    set shared 1
    dict for {terminal roots} $components {
      if { $candidate ni $roots } {
        set shared 0
      }
    }
    if { $shared } {
      set joined 1
    }
  }
  if { $wire ne "NULL" && [dict size $components] == 2 && $joined } {
    incr routed
  } else {
    lappend open_nets [$net getName]
  }
}

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------
# Markers are counted by type and layer, and those that touch the opening of
# a block pin (the pin grown by 0.2 um) are counted apart.
if { ![file isfile $drc_file] } {
  fail "the router wrote no marker file $drc_file"
}
set block_pins {}
foreach bterm_net $nets {
  set net [$block findNet [lindex $bterm_net 0]]
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getName] ne "u_block" } {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend block_pins [list [$layer getName] \
        [expr { [$rect xMin] - 200 }] [expr { [$rect yMin] - 200 }] \
        [expr { [$rect xMax] + 200 }] [expr { [$rect yMax] + 200 }]]
    }
  }
}

set markers 0
set at_pins 0
set kinds [dict create]
set channel [open $drc_file r]
set type ""
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*violation type:\s*(.*\S)} $line -> type] } {
    continue
  }
  if { [regexp {^\s*srcs:} $line] || [string trim $line] eq "" } {
    continue
  }
  if { [regexp {bbox = \( ?([-0-9.]+), ([-0-9.]+) ?\) - \( ?([-0-9.]+), ([-0-9.]+) ?\) on Layer (\S+)} \
          $line -> x0 y0 x1 y1 layer] } {
    incr markers
    dict incr kinds "$type on $layer"
    set marker [list $layer [expr { round($x0 * 1000) }] [expr { round($y0 * 1000) }] \
                  [expr { round($x1 * 1000) }] [expr { round($y1 * 1000) }]]
    foreach pin $block_pins {
      if { [touching $marker $pin] } {
        incr at_pins
        break
      }
    }
    continue
  }
  close $channel
  fail "cannot read marker line '$line' in $drc_file"
}
close $channel
set reported [detailed_route_num_drvs]
if { $reported != $markers } {
  fail "the router reports $reported markers, but $drc_file holds $markers"
}

dict for {kind number} $kinds {
  puts "parent route: marker $kind: $number"
}
foreach name [lrange $open_nets 0 9] {
  puts "parent route: net $name is not routed"
}
foreach name [lrange $crossed_nets 0 9] {
  puts "parent route: net $name enters a block obstruction"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set total [llength $nets]
set reasons {}
if { $routed != $total } {
  lappend reasons "unrouted nets"
}
if { $markers != 0 } {
  lappend reasons "DRC markers"
}
if { $crossed != 0 } {
  lappend reasons "wires into block obstructions"
}
set verdict [expr { [llength $reasons] == 0 ? "PASS" : "FAIL ([join $reasons {, }])" }]
puts "parent route: $verdict, $total nets to the block, $routed routed,\
  $markers DRC markers ($at_pins at block pins), $crossed nets with wires into block obstructions, $lef_file"
if { [llength $reasons] > 0 } {
  exit 1
}
