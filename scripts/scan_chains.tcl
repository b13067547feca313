# ============================================================================
# scan_chains.tcl : scan chain definition traced from the routed database
# ============================================================================

proc fail { message } {
  puts stderr "SCAN CHAINS FAIL: $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

read_db [need CHAINS_DB]
set block [ord::get_db_block]
set chain_count [need CHAINS_COUNT]

proc master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

# ----------------------------------------------------------------------------
# Walk from a net to the next chain element
# ----------------------------------------------------------------------------
# Hold repair puts buffers and inverters on the links, and a link may share a
# buffer with functional loads. The walk passes buffers and inverters only,
# and must reach exactly one scan input or scan_out gate.
proc next_element { net } {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net inversions
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [master_of $iterm]
      set pin    [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin eq "SI" } {
        lappend found [list [$iterm getInst] $inversions]
      } elseif { [string match scan_out_gate_* [[$iterm getInst] getName]] && $pin eq "A" } {
        lappend found [list [$iterm getInst] $inversions]
      } elseif { [regexp {^(BUF|HB|INV)} $master] && $pin eq "A" } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend queue [list $output [expr { $inversions + [string match INV* $master] }]]
        }
      }
    }
  }
  if { [llength $found] != 1 } {
    fail "net [$net getName] leads to [llength $found] chain elements, not one"
  }
  return [lindex $found 0]
}

# Output port that a net reaches through buffers and inverters
proc port_ahead { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [master_of $iterm]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
        incr inversions [string match INV* [master_of $iterm]]
      }
    }
    if { $next eq "" || $next eq "NULL" } {
      return [list "" $inversions]
    }
    set net $next
  }
  return [list "" $inversions]
}

# Port that clocks a pin, walked back through the tree and the clock gates
proc clock_port_of { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
set chains {}
set traced [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [port_net "scan_in\[$chain\]"]
  set inversions 0
  set flops {}
  set clocks [dict create]
  while { 1 } {
    lassign [next_element $net] inst extra
    incr inversions $extra
    if { [string match scan_out_gate_* [$inst getName]] } {
      break
    }
    if { [dict exists $traced [$inst getName]] } {
      fail "[$inst getName] is reached twice"
    }
    dict set traced [$inst getName] $chain
    lappend flops [list [$inst getName] $inversions]
    dict set clocks [clock_port_of [$inst findITerm CLK]] 1
    set net [[$inst findITerm QN] getNet]
    if { $net eq "NULL" } {
      fail "[$inst getName]/QN is unconnected"
    }
    # the flop drives QN
    incr inversions
  }

  # scan_out is the AND of the last link and scan_en, each behind buffers
  set gate $inst
  lassign [port_ahead [[$gate findITerm Y] getNet]] out_port out_inversions
  if { $out_port ne "scan_out\[$chain\]" } {
    fail "chain $chain ends in [$gate getName], which drives '$out_port', not scan_out\[$chain\]"
  }
  incr inversions $out_inversions
  if { [clock_port_of [$gate findITerm B]] ne "scan_en" } {
    fail "[$gate getName]/B is not on scan_en"
  }
  if { [dict size $clocks] != 1 } {
    fail "chain $chain is clocked from [join [dict keys $clocks] {, }]"
  }
  lappend chains [list $chain [dict keys $clocks] $flops $inversions]
}

# Every scan flop must sit on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
    if { ![dict exists $traced [$inst getName]] } {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}

# ----------------------------------------------------------------------------
# Cross-check with the stitch record
# ----------------------------------------------------------------------------
# The record names instances with escaped brackets, as the database does.
set recorded [dict create]
set channel [open [need CHAINS_RECORD] r]
while { [gets $channel line] >= 0 } {
  if { [string trim $line] eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line chain position instance
  dict lappend recorded $chain [string map {\\ ""} $instance]
}
close $channel

set mismatches 0
foreach item $chains {
  lassign $item chain clock flops inversions
  set names [lmap flop $flops { string map {\\ ""} [lindex $flop 0] }]
  if { ![dict exists $recorded $chain] } {
    puts stderr "chain $chain is not in the stitch record"
    incr mismatches
    continue
  }
  set expected [dict get $recorded $chain]
  if { $names ne $expected } {
    set length [expr { min([llength $names], [llength $expected]) }]
    for { set position 0 } { $position < $length } { incr position } {
      if { [lindex $names $position] ne [lindex $expected $position] } {
        break
      }
    }
    puts stderr "chain $chain differs from the stitch record at position $position\
      ([llength $names] traced, [llength $expected] recorded)"
    incr mismatches
  }
}
if { [dict size $recorded] != $chain_count } {
  puts stderr "the stitch record holds [dict size $recorded] chains, not $chain_count"
  incr mismatches
}
if { $mismatches } {
  fail "$mismatches chains differ from [need CHAINS_RECORD]"
}

# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
set channel [open [need CHAINS_OUT] w]
puts $channel "# citrine_ibc scan chains, traced from the routed database"
puts $channel "#"
puts $channel "# chain CHAIN SCAN_IN SCAN_OUT CLOCK LENGTH INVERSIONS"
puts $channel "#   POSITION INSTANCE INVERSIONS_BEFORE"
puts $channel "#"
puts $channel "# Position 0 is the flop next to scan_in, and after LENGTH shift edges it"
puts $channel "# holds the last bit shifted in. INVERSIONS_BEFORE counts"
puts $channel "# the inversions from scan_in to the flop's SI pin, and INVERSIONS those"
puts $channel "# from scan_in to scan_out, the QN output of every flop included."
foreach item $chains {
  lassign $item chain clock flops inversions
  puts $channel ""
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $flops] $inversions"
  set position 0
  foreach flop $flops {
    lassign $flop name before
    puts $channel "  $position [string map {\\ ""} $name] $before"
    incr position
  }
}
close $channel

foreach item $chains {
  lassign $item chain clock flops inversions
  puts [format "chain %d  %-8s %5d flops  %5d inversions" $chain $clock [llength $flops] $inversions]
}
puts "scan chains: $scan_flops scan flops on $chain_count chains, as in the stitch record"
