# ============================================================================
# shift.sdc : scan shift mode constraints for citrine_ibc
# ============================================================================
# Times in ps and loads in fF, the units of the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# The bounds below count one functional clk period: 1,000 ps in release 1.1,
# CLK_PERIOD_PS in a speed grade (specification section 12).
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  set clk_period 1000
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# Every port has 4 ns in shift. scan_en is timed like the other inputs, so
# the change between shift and capture is checked too.
set core_inputs [get_ports {ref_wr_valid ref_wr_data[*] ref_wr_addr[*] ref_adv ref_adv_region[*] ref_adv_new_ctu org_valid org_data[*] cmd_valid cmd_data[*] res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ref_wr_ready org_ready cmd_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# scan_en also drives the ring_clk clock gates and chain 7, where it is timed
# against ring_clk as well.
set_input_delay  {*}$ring_edge -max 4000 -add_delay [get_ports scan_en]
set_input_delay  {*}$ring_edge -min 0    -add_delay [get_ports scan_en]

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
