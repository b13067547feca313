# ============================================================================
# scan_chains.tcl : chain order, cuts and stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Clock port of a scan flop
# ----------------------------------------------------------------------------
# Walk back from CLK through buffers, inverters and clock gates to a port.
proc clock_port_of { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach name {CLK A} {
      set next [$inst findITerm $name]
      if { $next != "NULL" } {
        break
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc scan_flops_by_port {} {
  set flops [dict create clk {} ring_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if { ![dict exists $flops $port] } {
      utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$port', not clk or ring_clk."
    }
    dict lappend flops $port $inst
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A synchronizer's first stage is followed by its own second stage, which it
# already drives, so no chain adds a load to it or ends on it.
proc pair_synchronizers { order } {
  set members [dict create]
  foreach inst $order {
    dict set members [$inst getName] $inst
  }
  set partner [dict create]
  foreach inst $order {
    set name [$inst getName]
    if { [regsub {(sync|rst)_stage1} $name {\1_stage2} second] } {
      if { [dict exists $members $second] } {
        set second_inst [dict get $members $second]
        dict set partner [$second_inst getName] $inst
        dict set partner $name $second_inst
      }
    }
  }
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if { [string match *_stage2* $name] && [dict exists $partner $name] } {
      continue
    }
    lappend result $inst
    if { [string match *_stage1* $name] && [dict exists $partner $name] } {
      lappend result [dict get $partner $name]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# The core order is cut into equal chains, never between a first stage and
# its second stage. The ring order is the last chain.
proc cut_chains { core_order ring_order count } {
  set chains {}
  set total [llength $core_order]
  set start 0
  for { set chain 0 } { $chain < $count } { incr chain } {
    set stop [expr { ($chain + 1) * $total / $count }]
    while { $stop < $total && [regexp {_stage1} [[lindex $core_order [expr { $stop - 1 }]] getName]] } {
      incr stop
    }
    lappend chains [lrange $core_order $start [expr { $stop - 1 }]]
    set start $stop
  }
  lappend chains $ring_order
  return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 942 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A buffer or inverter left without loads once its scan pin moves is removed,
# and so is each one before it that is then left without loads.
proc remove_unloaded { net } {
  set block [ord::get_db_block]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      if { [string match scan_q_* [$net getName]] } {
        $driver disconnect
        odb::dbNet_destroy $net
      }
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Every SDFH flop drives QN, so a bit is inverted once per flop it passes.
# The chain's last flop has no reset, so scan_out is gated by scan_en and
# stays 0 in functional operation, as the RTL ties it.
proc stitch_chains { chains chain_path } {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  set chain_file [open $chain_path w]
  puts $chain_file "# chain position instance"
  set chain 0
  foreach members $chains {
    if { [llength $members] == 0 } {
      utl::error FLW 943 "Scan chain $chain is empty."
    }
    if { [regexp {_stage1} [[lindex $members end] getName]] } {
      utl::error FLW 945 "Scan chain $chain ends on synchronizer stage [[lindex $members end] getName]."
    }

    # scan_out is tied off in the netlist: free its net of drivers. Once the
    # gate exists, the port may sit behind an output buffer and is left alone.
    set gate [$block findInst "scan_out_gate_$chain"]
    if { $gate == "NULL" } {
      set out_net [port_net "scan_out\[$chain\]"]
      foreach iterm [$out_net getITerms] {
        if { [$iterm isOutputSignal] } {
          set tie [$iterm getInst]
          $iterm disconnect
          if { [string match TIE* [[$tie getMaster] getName]] } {
            odb::dbInst_destroy $tie
          }
        }
      }
    }

    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      if { $old != "NULL" && $old ne $previous } {
        remove_unloaded $old
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
      puts $chain_file "$chain $position [$inst getName]"
      incr position
    }

    if { $gate == "NULL" } {
      set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
      [$gate findITerm B] connect [port_net scan_en]
      [$gate findITerm Y] connect $out_net
    } else {
      set old [[$gate findITerm A] getNet]
      [$gate findITerm A] disconnect
      if { $old != "NULL" && $old ne $previous } {
        remove_unloaded $old
      }
    }
    [$gate findITerm A] connect $previous
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    utl::info FLW 944 "Scan chain $chain: $position flops"
    incr chain
  }
  close $chain_file
  global_connect
}
