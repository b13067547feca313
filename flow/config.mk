# ============================================================================
# config.mk : layout flow settings for citrine_ibc
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

-include $(PROJECT_ROOT)/tools/tools.mk

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------
export DESIGN_NAME          = citrine_ibc
export DESIGN_NICKNAME      = citrine_ibc
export PLATFORM             = asap7
export WORK_HOME           ?= $(PROJECT_ROOT)/build/flow

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/citrine_ibc.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/func.sdc

# The flow leaves scan_en free in the functional constraints, so that its
# tree gets buffered at the port and repaired for hold in shift.
export SCAN_EN_FREE         = 1

export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS      = $(PROJECT_ROOT)/build/views/fakeram_256x64.lib

# Restricted views, built from the kit by flow/views/restricted_views.tcl.
# LVT comes first, so flops and clock buffers are LVT.
export LIB_DIR              = $(PROJECT_ROOT)/build/views
export ASAP7_USE_VT         = LVT RVT SLVT

# Slow corner for every stage, so placement is timed at SS
export CORNER              ?= WC

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is an L: a DIE_WIDTH x DIE_HEIGHT rectangle less its upper-right
# quarter. DIE_HEIGHT is kept a multiple of 0.54 um and DIE_WIDTH a multiple
# of 0.108 um, so both arms hold whole rows and sites. Release 1.4 takes the
# smallest such L whose routed cells and taps fill 51.5% to 52.5% of the free
# rows (205.632 x 128.52 um in release 1.0, 203.04 x 126.9 um in 1.1 to 1.3).
export DIE_WIDTH           ?= 201.312
export DIE_HEIGHT          ?= 125.82
export CORE_MARGIN          = 1.08

L_OUTLINE = $(shell awk -v w=$(DIE_WIDTH) -v h=$(DIE_HEIGHT) -v m=$(1) 'BEGIN { \
  printf "%.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f", \
  m, m, w - m, m, w - m, h / 2 - m, w / 2 - m, h / 2 - m, w / 2 - m, h - m, m, h - m }')

export DIE_AREA             = $(call L_OUTLINE,0)
export CORE_AREA            = $(call L_OUTLINE,$(CORE_MARGIN))

export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl

# Every grade places the signal pins of the pin plan of release 1.4
export PIN_POSITIONS       ?= $(FLOW_DIR)/pins_release_1_4.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/taps.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_m8.tcl

# M8 straps 0.36 um wide on rails 15 and 36 of every 40 rows (10.8 um)
export M8_STRAP_WIDTH       = 0.36
export M8_PITCH_ROWS        = 40
export M8_FIRST_ROW         = 15

# Rows stop 2 um short of every macro edge
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# Largest gap from any row point to a tap, in um
export TAP_REACH            = 25

# Signals stay on M2 to M7, and M8 and M9 carry only the grid
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/detail_place.tcl

export SCAN_CHAINS          = 8
export SCAN_CHAIN_FILE     ?= $(RESULTS_DIR)/scan_chains.txt

# Utilization is taken over the rows, which already exclude the notch, the
# macros and their halos.
export UTILIZATION_TARGET   = 52
# Points below and above the target that the routed design may lie, the band
# that the outline of release 1.4 was derived for
export UTILIZATION_BAND     = 0.5 0.5
export PLACE_DENSITY       ?= 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Repair sees SS for setup and FF for hold in one session. The SRAM has a
# typical view only, so both corners read the same file.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Repair aims 10% inside Liberty's slew and capacitance limits, because the
# first routed run left 32 pins of long rebuffered nets 8% over the SS slew
# limit at sign-off extraction.
export SLEW_MARGIN       = 10
export CAP_MARGIN        = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing repair waits for post_cts.tcl, which first sources the constraints
# again so that port budgets follow the tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE          = $(SDC_FILE)

# One free site each side of every cell when legalizing after the tree and
# after global route, which spreads the crossbar corner that overflowed.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed routing keeps the wide-metal spacing from the notch by keep-out
# strips, which are removed after it, a grade's hold round included.
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/notch_keepout.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_done.tcl

# Decap cells placed after routing can break spacing to the wires, so the
# rows are filled with plain filler cells.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL ?= $(FLOW_DIR)/metal_rc.tcl

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE names a speed grade whose settings follow; without it the flow builds
# the 1.0 GHz grade.
ifneq ($(GRADE),)
include $(FLOW_DIR)/grade_$(GRADE).mk
endif
