# ============================================================================
# grade_fast.mk : settings of the fast speed grade (release 1.2)
# ============================================================================
# The fast grade is the RTL of the release on its outline, pins and banks,
# with clk at 833 ps (1.2 GHz). Specification section 12 gives the targets
# and the plan behind each setting. The project's Makefile and the layout
# flow's configuration both read this file.

# clk period in ps, read by constraints/func.sdc and shift.sdc
export CLK_PERIOD_PS = 833

# The routed design may fill 51.5% to 56% of the free rows, the placed one
# 46% to 56%.
export UTILIZATION_BAND = 0.5 4.0
PLACED_BAND = 6.0 4.0

# A hold round on the detailed routes, because detailed routing took up to
# 10 ps of the hold margin from input port paths (0.3 ps left at FF on a
# trial layout, specification section 12.3)
export ROUTE_HOLD_TCL        = $(FLOW_DIR)/post_route.tcl
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
