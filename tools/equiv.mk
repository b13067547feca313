# ============================================================================
# equiv.mk : equivalence of a netlist against the RTL
# ============================================================================

ifndef EQCHECK
include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# NETLIST is the last netlist of the flow, the synthesized one by default.
# EQUIV_HINTS can name a folder of synthesis stages to guide the search.
NETLIST       ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= build/verify/equiv
EQUIV_HINTS   ?=
EQUIV_WALL_S  ?= 1800
EQUIV_RESET   ?= 0
EQUIV_SOURCES ?= rtl

# $(call EQUIV_RUN,NETLIST,FOLDER)
EQUIV_RUN = mkdir -p $(2) && tclsh tools/equiv/equiv.tcl -netlist $(1) -dir $(2) -rtl $(EQUIV_SOURCES) \
            -hints "$(EQUIV_HINTS)" -wall $(EQUIV_WALL_S) -reset $(EQUIV_RESET) \
            -gatesyn "$(GATESYN)" -eqcheck "$(EQCHECK)"

# $(call EQUIV_RUN_RESET,NETLIST,FOLDER): from both resets held together
EQUIV_RUN_RESET = mkdir -p $(2) && tclsh tools/equiv/equiv.tcl -netlist $(1) -dir $(2) -reset 1 -rtl $(EQUIV_SOURCES) \
                  -hints "$(EQUIV_HINTS)" -wall $(EQUIV_WALL_S) \
                  -gatesyn "$(GATESYN)" -eqcheck "$(EQCHECK)"

# $(call EQUIV_PAIRED,GOLDEN,NETLIST,FOLDER): register by register
EQUIV_PAIRED = mkdir -p $(3) && tclsh tools/equiv/equiv.tcl -golden $(1) -netlist $(2) -dir $(3) \
               -wall $(EQUIV_WALL_S) -gatesyn "$(GATESYN)" -eqcheck "$(EQCHECK)"

# $(call EQUIV_PAIRED_HELD,GOLDEN,NETLIST,FOLDER,HELD): register by register
# with the inputs HELD (NAME=VALUE words) at constants
EQUIV_PAIRED_HELD = mkdir -p $(3) && tclsh tools/equiv/equiv.tcl -golden $(1) -netlist $(2) -dir $(3) \
                    -hold "$(4)" -wall $(EQUIV_WALL_S) -gatesyn "$(GATESYN)" -eqcheck "$(EQCHECK)"

# $(call EQUIV_HELD,GOLDEN,NETLIST,FOLDER,HELD): from both resets held
# together, with the inputs HELD (NAME=VALUE words) at constants and the
# registers free, as after a functional ECO
EQUIV_HELD = mkdir -p $(3) && tclsh tools/equiv/equiv.tcl -golden $(1) -netlist $(2) -dir $(3) \
             -registers free -reset 1 -hold "$(4)" -wall $(EQUIV_WALL_S) -gatesyn "$(GATESYN)" -eqcheck "$(EQCHECK)"

# $(call EQUIV_RTL,GOLDEN_RTL,RTL,FOLDER): the RTL lowered to gates against
# the frozen RTL. EQUIV_RTL_GATES=as_enables lets a library clock gate stand
# for the enable of its flops, an assumption that the pass line must name.
EQUIV_RTL_GATES ?= as_cells
EQUIV_RTL = mkdir -p $(3) && tclsh tools/equiv/equiv_rtl.tcl -golden $(1) -rtl $(2) -dir $(3) \
            -wall $(EQUIV_WALL_S) -gates $(EQUIV_RTL_GATES) -gatesyn "$(GATESYN)" -eqcheck "$(EQCHECK)"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: equiv

equiv: $(NETLIST)
	$(call EQUIV_RUN,$(NETLIST),$(EQUIV_DIR))
