# ============================================================================
# func.sdc : functional mode constraints for citrine_ibc
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The clk period of release 1.1 is 1,000 ps. A speed grade names its own in
# CLK_PERIOD_PS (the fast grade: 833 ps, specification section 12), and the
# port budgets and bounds below follow it as shares.
# The flow sources this file inside a procedure, so the helpers below read
# the environment rather than a global variable.
proc clk_period_ps {} {
  if {[info exists ::env(CLK_PERIOD_PS)]} {
    return $::env(CLK_PERIOD_PS)
  }
  return 1000
}
# A share of the clk period in percent, in whole ps rounded up, so that a
# budget is never below its share
proc clk_share {percent} {
  return [expr {([clk_period_ps] * $percent + 99) / 100}]
}
set clk_period [clk_period_ps]

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is tied low in functional operation, so only capture paths are
# timed here. The shift mode times it as an input. The layout flow reads this
# file with SCAN_EN_FREE set and leaves scan_en free, so that its buffer tree
# is built and repaired for hold in shift as well.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # functional mode holds scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. Before the
# clock tree exists the reference is the clock itself.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# reference write and strobe, from the neighbor across the notch
set ref_inputs [get_ports {ref_wr_valid ref_wr_data[*] ref_wr_addr[*] ref_adv ref_adv_region[*] ref_adv_new_ctu}]
set_input_delay  {*}$core_edge -max [clk_share 35] $ref_inputs
set_input_delay  {*}$core_edge -min 0   $ref_inputs
set_output_delay {*}$core_edge -max [clk_share 35] [get_ports ref_wr_ready]
set_output_delay {*}$core_edge -min 0   [get_ports ref_wr_ready]

# original load and command
set load_inputs [get_ports {org_valid org_data[*] cmd_valid cmd_data[*]}]
set_input_delay  {*}$core_edge -max [clk_share 45] $load_inputs
set_input_delay  {*}$core_edge -min 0   $load_inputs
set_output_delay {*}$core_edge -max [clk_share 45] [get_ports {org_ready cmd_ready}]
set_output_delay {*}$core_edge -min 0   [get_ports {org_ready cmd_ready}]

# results, to mode decision across the core
set_input_delay  {*}$core_edge -max [clk_share 55] [get_ports res_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports res_ready]
set_output_delay {*}$core_edge -max [clk_share 55] [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {res_valid res_data[*]}]

# register ring
set_input_delay  {*}$ring_edge -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# scan ports, chains 0 to 6 on clk and chain 7 on ring_clk
set core_scan_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max [clk_share 45] $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$ring_edge -max 450 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_edge -min 0   -add_delay [get_ports scan_en]
  # scan_out is gated by scan_en, and that port-to-port path cannot fit the
  # functional budgets; it matters only in shift, where it has 10 ns.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}
set_output_delay {*}$core_edge -max [clk_share 55] $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out
# Chain 7 keeps 450 and 550 ps in release 1.1. A speed grade's limits give
# every functional budget as a share of its delay's clock, here ring_clk.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set ring_scan_in  4500
  set ring_scan_out 5500
} else {
  set ring_scan_in  450
  set ring_scan_out 550
}
set_input_delay  {*}$ring_edge -max $ring_scan_in  [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_edge -min 0              [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $ring_scan_out [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0              [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n is asynchronous and only feeds the first stage of its synchronizer.
# A bound of one functional clk period keeps that wire short, and hold has no
# meaning for an unclocked input.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise feeds only the first stage of the ring_clk synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings from ring_clk to clk
# ----------------------------------------------------------------------------
# The transfer request toggle enters a two-stage synchronizer on clk. The bound
# limits its skew against the bank that it qualifies.
set request_toggle [get_cells u_ring.u_regs.xfer_req*]
set_max_delay $clk_period -ignore_clock_latency -from $request_toggle -to [get_clocks clk]
set_false_path -hold -from $request_toggle -to [get_clocks clk]

# The committed bank and its load and clear flags are held from the toggle
# until the acknowledge, and are sampled only once the synchronized toggle
# opens the copy gate, two clk cycles later. A bound of one functional clk
# period keeps a full cycle of margin on that.
set ring_bank [get_cells {u_ring.u_regs.xfer_cfg* u_ring.u_regs.xfer_load* u_ring.u_regs.xfer_clear*}]
set_max_delay $clk_period -ignore_clock_latency -from $ring_bank -to [get_clocks clk]
set_false_path -hold -from $ring_bank -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Crossings from clk to ring_clk
# ----------------------------------------------------------------------------
# The acknowledge toggle and the copy-valid level each enter a two-stage
# synchronizer on ring_clk. The bound keeps their first stages close.
set core_answers [get_cells {u_ring.u_copy.ack* u_ring.u_copy.cfg_valid*}]
set_max_delay $clk_period -ignore_clock_latency -from $core_answers -to [get_clocks ring_clk]
set_false_path -hold -from $core_answers -to [get_clocks ring_clk]

# The status snapshot is loaded with the acknowledge toggle and read by the
# ring only after that toggle is synchronized, at least two ring_clk cycles
# later. The bound is far inside that window.
set status_snapshot [get_cells u_ring.u_copy.snapshot*]
set_max_delay $clk_period -ignore_clock_latency -from $status_snapshot -to [get_clocks ring_clk]
set_false_path -hold -from $status_snapshot -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Scan enable in the layout flow
# ----------------------------------------------------------------------------
# scan_en changes only in shift, whose clock has ten times the clk period, so
# the flow gives its clk paths ten cycles for setup and keeps hold at the
# launch edge. Timed at 1 ns, the tree to the 8,135 SE pins was rebuilt from
# fast cells for setup and then padded again for hold (run r11). Both
# multipliers count clk cycles: scan_en is also timed from ring_clk, whose
# cycles would move the hold check ten times as far. Sign-off times scan_en
# in the shift mode, where this block is not read.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_multicycle_path -setup -end 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold  -end 9  -from [get_ports scan_en] -to [get_clocks clk]
}

# At a speed grade's clk period (CLK_PERIOD_PS) clk and ring_clk share no
# edge within reach of the timer, so a setup check of scan_en launched by
# one clock and caught by the other would take an arbitrary pair of edges
# (-589 ps at 833 ps). In the flow those setup checks are cut, and each
# clock's registers take their setup from their own clock: from clk with the
# ten cycles above, from ring_clk within its own period. The hold checks
# stay: the timer takes them at the common edge at time zero, as in shift,
# where both clocks run at 10 ns and scan_en from ring_clk reaches the clk
# registers (three clk-domain SE pins missed hold by up to 33 ps in shift
# when they were cut as well).
if {[info exists ::env(SCAN_EN_FREE)] && [info exists ::env(CLK_PERIOD_PS)]} {
  set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
  set_false_path -setup -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
}
