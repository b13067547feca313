# ============================================================================
# scan_shift.tcl : scan shift simulation of the stitched netlist
# ============================================================================

array set option {
  -netlist      ""
  -chains       ""
  -dir          build/verify/scan
  -run          ""
  -cells        ""
  -gate_options ""
  -time_limit   600
}
foreach {key value} $argv {
  if {![info exists option($key)]} {
    puts stderr "scan_shift: unknown option $key"
    exit 2
  }
  set option($key) $value
}

proc fail {message} {
  puts stderr "SCAN FAIL: $message"
  exit 1
}

set chain_count 8

foreach key {-netlist -chains} {
  if {$option($key) eq "" || ![file isfile $option($key)]} {
    fail "[string range $key 1 end] file '$option($key)' is missing"
  }
}
foreach path $option(-cells) {
  if {![file isfile $path]} {
    fail "cell model $path is missing"
  }
}
if {$option(-run) eq ""} {
  fail "no simulator command given"
}
file mkdir $option(-dir)

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# One line per flop: chain, position, instance
set members [dict create]
set channel [open $option(-chains) r]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || ![string is integer [lindex $line 1]]} {
    fail "$option(-chains):$line_number is not 'chain position instance'"
  }
  lassign $line chain position instance
  set instance [string map {\\ ""} $instance]
  if {[dict exists $members $chain] && [llength [dict get $members $chain]] != $position} {
    fail "$option(-chains):$line_number puts $instance at position $position out of order"
  }
  dict lappend members $chain $instance
}
close $channel

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $members $chain]} {
    fail "chain $chain is missing from $option(-chains)"
  }
}
if {[dict size $members] != $chain_count} {
  fail "$option(-chains) holds [dict size $members] chains, not $chain_count"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Only the scan flops and the buffers and inverters between them are kept.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string trim $text]
}

set channel [open $option(-netlist) r]
set text [read $channel]
close $channel

set cell_of   [dict create]
set si_net    [dict create]
set driver_of [dict create]
set input_of  [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)\)\s*$} $statement -> cell instance pins]} {
    continue
  }
  if {![regexp {^(SDF|BUF|INV|CKINV|HB)} $cell]} {
    continue
  }
  set instance [net_name $instance]
  dict set cell_of $instance $cell
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)} $pins] {
    set net [net_name $net]
    switch -glob -- $cell,$pin {
      SDF*,SI { dict set si_net $instance $net }
      *,Y     { if {![string match SDF* $cell]} { dict set driver_of $net $instance } }
      *,A     { dict set input_of $instance $net }
    }
  }
}

# Inverters met walking back from a net through buffers and inverters
proc inversions_before {net} {
  global driver_of input_of cell_of
  set count 0
  for {set depth 0} {$depth < 64 && [dict exists $driver_of $net]} {incr depth} {
    set driver [dict get $driver_of $net]
    if {[regexp {^(INV|CKINV)} [dict get $cell_of $driver]]} {
      incr count
    }
    set net [dict get $input_of $driver]
  }
  return $count
}

# Every SDFH flop drives QN alone, so each flop inverts once.
set plusargs {}
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_members [dict get $members $chain]
  set inversions [llength $chain_members]
  foreach instance $chain_members {
    if {![dict exists $si_net $instance]} {
      fail "chain $chain member $instance is not a scan flop in $option(-netlist)"
    }
    incr inversions [inversions_before [dict get $si_net $instance]]
  }
  incr inversions [inversions_before "scan_out\[$chain\]"]
  lappend plusargs +chain${chain}_length=[llength $chain_members] +chain${chain}_inversions=$inversions
  lappend summary [format "chain %d  %5d flops  %5d inversions" $chain [llength $chain_members] $inversions]
}
puts [join $summary \n]

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
set file_list [file join $option(-dir) files.f]
set channel [open $file_list w]
foreach word $option(-gate_options) {
  puts $channel $word
}
foreach path [concat $option(-cells) [list tb/models/fakeram_256x64.sv $option(-netlist) tb/scan_shift_tb.sv]] {
  puts $channel [file normalize $path]
}
foreach word $plusargs {
  puts $channel $word
}
close $channel

set log [file join $option(-dir) scan_shift.log]
set status 0
if {[catch {exec timeout $option(-time_limit) {*}$option(-run) > $log 2>@1} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    fail "simulator did not start: $message"
  }
  set status [lindex $code 2]
}

set channel [open $log r]
set verdict ""
foreach line [split [read $channel] \n] {
  if {[regexp {^(chain|\s+[0-9])} $line]} {
    puts $line
  }
  if {[regexp {SCAN (PASS|FAIL)} $line verdict]} {
    break
  }
}
close $channel

if {$status == 124} {
  fail "simulation passed the limit of $option(-time_limit) s, see $log"
}
if {$status != 0 || $verdict ne "SCAN PASS"} {
  fail "exit $status, see $log"
}
puts "SCAN PASS"
