# ============================================================================
# synth.tcl : gatesyn synthesis of citrine_ibc at SS
# ============================================================================
#
# gatesyn tools/synth.tcl ?OUT_DIR?     (from the project root)

set out_dir   [expr {[llength $argv] ? [lindex $argv 0] : "build/synth"}]
set views_dir build/views
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first, so the first library sets ps and fF. The SRAM view comes
# last because its own units are ns and pF.
set view_names {
    AO_VT_SS_nldm_211120.lib.gz
    OA_VT_SS_nldm_211120.lib.gz
    INVBUF_VT_SS_nldm_220122.lib.gz
    SIMPLE_VT_SS_nldm_211120.lib.gz
    SEQ_VT_SS_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach name $view_names {
        set path [file join $views_dir asap7sc7p5t_[string map [list VT $vt] $name]]
        if {![file isfile $path]} { error "restricted view $path is missing" }
        read_liberty $path
    }
}
read_liberty [file join $views_dir fakeram_256x64.lib]

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
set channel [open [file join $views_dir removed_cells.txt] r]
set dont_use [split [string trim [read $channel]] \n]
close $channel

# Flip-flops must have a scan twin for the swap after the floorplan, and the
# scan flops themselves arrive only with that swap. Plain RVT flops are
# barred as well, so that every register is LVT.
set no_twin {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* DFFHQNx*_ASAP7_75t_R DFFLQNx*_ASAP7_75t_R}
foreach pattern $no_twin {
    if {![llength [get_lib_cells -quiet */$pattern]]} { error "dont-use pattern $pattern fits no cell" }
}

# The removed cells are absent from the views already, so -quiet keeps the
# list from warning once for each of them.
set_dont_use -quiet [concat $dont_use $no_twin]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers stay one to one with the RTL, never joined or inverted, so that
# the sign-off register matching and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}
set_thread_count 4

# Modules are kept only to name the cells by unit, and logic still crosses
# their borders.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
# SYNTH_RTL_DIR names another copy of the RTL, the patched one of an ECO.
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL_DIR)] && $::env(SYNTH_RTL_DIR) ne ""} {
    set rtl_dir $::env(SYNTH_RTL_DIR)
}
set sources [list $rtl_dir/citrine_pkg.sv]
foreach path [lsort [glob $rtl_dir/*.sv]] {
    if {$path ni $sources} { lappend sources $path }
}
# LANES is 4 unless CITRINE_LANES names another size for a trial run.
set lane_define {}
if {[info exists ::env(CITRINE_LANES)]} {
    set lane_define [list -define CITRINE_LANES=$::env(CITRINE_LANES)]
}
read_rtl -top citrine_ibc -ignore_assertions {*}$lane_define {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The crossing bounds of the constraints name flat cells, and this session
# names them by hierarchy (u_ring/u_regs/...), so they are dropped above
# (SDC-002). At 1,000 ps the crossings are then timed between edges one clk
# period apart, the same bound. A grade's period shares no edge with
# ring_clk, so there the bounds are given again by hierarchical name.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set period $::env(CLK_PERIOD_PS)
    set to_core [get_cells -quiet {u_ring/u_regs/xfer_req* u_ring/u_regs/xfer_cfg* u_ring/u_regs/xfer_load* u_ring/u_regs/xfer_clear*}]
    set to_ring [get_cells -quiet {u_ring/u_copy/ack* u_ring/u_copy/cfg_valid* u_ring/u_copy/snapshot*}]
    if {[llength $to_core] != 51 || [llength $to_ring] != 5} {
        error "crossing registers: [llength $to_core] to clk and [llength $to_ring] to ring_clk, expected 51 and 5"
    }
    set_max_delay $period -ignore_clock_latency -from $to_core -to [get_clocks clk]
    set_false_path -hold -from $to_core -to [get_clocks clk]
    set_max_delay $period -ignore_clock_latency -from $to_ring -to [get_clocks ring_clk]
    set_false_path -hold -from $to_ring -to [get_clocks ring_clk]
}

# The stages of the run guide the equivalence checker's search for the
# register relation and leave the netlist as it is.
set stages_dir [file join $out_dir stages]
file delete -force $stages_dir

# Release 1.1 builds at the default effort. A speed grade (GRADE set, its
# clk period in CLK_PERIOD_PS) builds at high effort, which also builds at
# the default and keeps the better netlist.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    synthesize -effort high -stages $stages_dir
} else {
    synthesize -stages $stages_dir
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat -paths [file join $out_dir citrine_ibc.v]
file copy -force constraints/func.sdc [file join $out_dir citrine_ibc.sdc]

report_results > [file join $out_dir results.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
report_checks -path_count 20 -from [all_registers -clock_pins] -to [all_registers -data_pins] > [file join $out_dir register_paths.txt]
report_wns > [file join $out_dir wns.txt]
report_tns > [file join $out_dir tns.txt]
report_cell_usage > [file join $out_dir cell_usage.txt]

# cells per unit, by the first part of the instance name
set units [dict create]
set total 0
foreach cell [get_cells *] {
    if {![regexp {^([^./]+)[./]} [get_full_name $cell] -> unit]} { set unit top }
    dict incr units $unit
    incr total
}
set channel [open [file join $out_dir unit_cells.txt] w]
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "%-20s %8d" $unit [dict get $units $unit]]
}
puts $channel [format "%-20s %8d" total $total]
close $channel
