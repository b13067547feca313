# ============================================================================
# lower_rtl.tcl : RTL lowered to generic gates for eqcheck
# ============================================================================
#
# gatesyn tools/equiv/lower_rtl.tcl RTL_DIR OUT_FILE VIEWS_DIR

lassign $argv rtl_dir out_file views_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Clock gates and the SRAM macros stay library instances in the gates.
set view_names {
    AO_VT_SS_nldm_211120.lib.gz
    OA_VT_SS_nldm_211120.lib.gz
    INVBUF_VT_SS_nldm_220122.lib.gz
    SIMPLE_VT_SS_nldm_211120.lib.gz
    SEQ_VT_SS_nldm_220123.lib
}
foreach vt {LVT RVT SLVT} {
    foreach name $view_names {
        read_liberty [file join $views_dir asap7sc7p5t_[string map [list VT $vt] $name]]
    }
}
read_liberty [file join $views_dir fakeram_256x64.lib]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources [list [file join $rtl_dir citrine_pkg.sv]]
foreach path [lsort [glob [file join $rtl_dir *.sv]]] {
    if {$path ni $sources} { lappend sources $path }
}
read_rtl -top citrine_ibc -ignore_assertions {*}$sources

# ----------------------------------------------------------------------------
# Lowering
# ----------------------------------------------------------------------------
# eqcheck takes no word-level reference as a candidate, so the design stops
# at blast, the first bit-level stage. Word-level rewriting has run by then,
# bit-level optimisation and mapping have not. OUT_FILE must end in .gates.v.
synthesize -effort 0 -provable -dump blast=$out_file -stop_after blast
