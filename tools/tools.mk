# ============================================================================
# tools.mk : installed tools and their commands
# ============================================================================

# ----------------------------------------------------------------------------
# Executables
# ----------------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= $(shell command -v laypnr)
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Runs from the project root and writes the netlist, its SDC and the reports
# into SYNTH_DIR. SYNTH_RUN takes the folder as its argument, and
# SYNTH_RTL_DIR in its environment names another copy of the RTL.
SYNTH_DIR     ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/citrine_ibc.v
SYNTH_RUN      = $(GATESYN) tools/synth.tcl
SYNTH_COMMAND  = $(SYNTH_RUN) $(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The layout flow takes the router in place of openroad. It reads the
# OpenROAD-flow-scripts commands and variables unchanged.
export OPENROAD_EXE ?= $(LAYPNR)

# A Tcl script in one session of the router, which ends when the script does.
ROUTER_SCRIPT = $(LAYPNR) -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Four-state, compiled and run in one call; add --top and --seed per run.
SIM_COMMAND = $(POPPY) sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_COMMAND = $(EQCHECK) --config
