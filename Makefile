# ============================================================================
# Makefile : build, test and sign-off targets of citrine_ibc
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

PROJECT_ROOT := $(abspath .)
THREADS      ?= 4

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# Without GRADE every target builds release 1.1 at 1.0 GHz in build/. GRADE
# names another speed grade of the same RTL, whose settings lie in
# flow/grade_GRADE.mk, with its own build folder, sign-off configuration and
# clk period (specification section 12). The restricted views do not depend
# on the grade and stay in build/views.
GRADE ?=
ifeq ($(GRADE),)
BUILD          := build
SIGNOFF_CONFIG := signoff/citrine_ibc.toml
GRADE_FILES    :=
else
GRADE_FILES    := flow/grade_$(GRADE).mk
ifeq ($(wildcard $(GRADE_FILES)),)
$(error GRADE=$(GRADE) has no $(GRADE_FILES))
endif
FLOW_DIR       := $(PROJECT_ROOT)/flow
include $(GRADE_FILES)
BUILD          := build/$(GRADE)
SIGNOFF_CONFIG := signoff/citrine_ibc_$(GRADE).toml
export GRADE
endif

STAMPS       := $(BUILD)/stamps
SYNTH_DIR    := $(BUILD)/synth
VERIFY_DIR   := $(BUILD)/verify
EQUIV_DIR    := $(BUILD)/verify/equiv
FLOW_RESULTS := $(BUILD)/flow/results/asap7/citrine_ibc/base

# The checks of a routed design read it from FINAL_RESULTS and write into
# FINAL_WORK and FINAL_VERIFY. The ECO points them at its own flow variant.
FINAL_RESULTS ?= $(FLOW_RESULTS)
FINAL_WORK    ?= $(BUILD)/flow
FINAL_VERIFY  ?= $(BUILD)/verify

include tools/tools.mk
include mk/bench.mk
include mk/parent.mk
include mk/needs.mk
-include mk/model.mk
-include mk/verify.mk

RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

# ----------------------------------------------------------------------------
# Restricted views
# ----------------------------------------------------------------------------
VIEWS_DIR   := build/views
VIEWS_DONE  := $(VIEWS_DIR)/manifest.tsv

build/stamps/views.sha: FORCE
	@scripts/stamp.sh $@ flow/views/restricted_views.tcl

$(VIEWS_DONE): build/stamps/views.sha
	tclsh flow/views/restricted_views.tcl -out $(VIEWS_DIR)

views: $(VIEWS_DONE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(STAMPS)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_SOURCES) tools/synth.tcl constraints/func.sdc flow/views/restricted_views.tcl $(GRADE_FILES)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha $(VIEWS_DONE)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST)

audit-synth: $(SYNTH_NETLIST)
	tclsh scripts/audit_netlist.tcl $(SYNTH_NETLIST) -views $(VIEWS_DIR) -top citrine_ibc

# ----------------------------------------------------------------------------
# Layout through placement
# ----------------------------------------------------------------------------
FLOW_WORK    := $(BUILD)/flow
FLOW_MAKE     = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
                WORK_HOME=$(PROJECT_ROOT)/$(FLOW_WORK) \
                NUM_CORES=$(THREADS) \
                DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(SYNTH_NETLIST)

# The platform sets its own dont-use list after the design's settings, so it
# is given on the command line. The restricted views already lack the banned
# cells; flip-flops without a scan twin and clock gates are kept out here.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

$(STAMPS)/place.sha: FORCE
	@scripts/stamp.sh $@ $(SYNTH_NETLIST) flow constraints/func.sdc

$(FLOW_RESULTS)/3_place.def: $(SYNTH_NETLIST) $(VIEWS_DONE) $(STAMPS)/place.sha
	@mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) place

place: $(FLOW_RESULTS)/3_place.def

# ----------------------------------------------------------------------------
# Layout from placement to GDS
# ----------------------------------------------------------------------------
# The flow copies the netlist with its own date, which would make every stage
# older than it, so the copies are named as old and the placed stages kept.
FLOW_KEEP_SYNTH = -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/3_place.def
	$(FLOW_MAKE) $(FLOW_KEEP_SYNTH) finish

layout: $(FLOW_RESULTS)/6_final.def

PICTURE := doc/layout$(if $(GRADE),_$(GRADE)).png

picture: $(FLOW_RESULTS)/6_final.def
	PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > $(FLOW_WORK)/picture.log 2>&1

# Constraints that match nothing show up as warnings when the flow reads or
# writes the SDC. Any of them fails the placed design.
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/citrine_ibc/base
SDC_MISMATCH := STA-3294|STA-3158|STA-0337|STA-0338|STA-0339|STA-0340|STA-0341|STA-0342|STA-0343|not found

# The scan swap in the floorplan stage deletes the flops that exceptions name,
# which the timer reports as dropped exceptions (STA-3294, STA-3158) in that
# log alone; the stage then reads the constraints again for the scan flops.
SDC_DROPPED  := STA-3294|STA-3158
check-constraints: $(FLOW_RESULTS)/3_place.def
	@test -s $(FLOW_LOGS)/2_1_floorplan.log
	@if grep -hE "$(SDC_MISMATCH)" $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log | grep -vE "$(SDC_DROPPED)"; then \
	  echo "constraints match nothing in the flow logs"; exit 1; \
	elif grep -hE "$(SDC_DROPPED)" $(filter-out $(FLOW_LOGS)/2_1_floorplan.log,$(wildcard $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log)); then \
	  echo "constraints match nothing in the flow logs"; exit 1; \
	else echo "constraints: every object matched"; fi

# The placed design has no clock tree and no hold repair yet, which added
# 2.8 points between placement and routing in run r05, so its utilization
# is held to a band from 46% up to the routed band's top.
PLACED_BAND ?= 6.0 0.5

# A grade may set its own routed band (UTILIZATION_BAND in its file).
FINAL_BAND := $(if $(GRADE),--band $(UTILIZATION_BAND))

check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk --band $(PLACED_BAND)

# Both grades place the signal pins of the pin plan of release 1.4 and keep
# its M9 supply pins. The plan keeps every pin of release 1.1 on the same
# edge in the same order (scripts/pin_plan.py), which the order check
# compares with the 203.04 x 126.9 um outline of release 1.1.
PINS_PLAN     := flow/pins_release_1_4.tcl
SUPPLY_PLAN   := flow/supply_pins_release_1_4.txt
PINS_ORDER    := --order flow/pins_release_1_1.tcl --order-die 203.04x126.9

check-pins: $(FLOW_RESULTS)/3_place.def
	python3 scripts/pin_positions.py --def $(FLOW_RESULTS)/3_place.def --compare $(PINS_PLAN) \
	  --supply $(SUPPLY_PLAN)
	python3 scripts/pin_positions.py --def $(FLOW_RESULTS)/3_place.def $(PINS_ORDER)

check-pins-final: $(FINAL_RESULTS)/6_final.def
	python3 scripts/pin_positions.py --def $(FINAL_RESULTS)/6_final.def --compare $(PINS_PLAN) \
	  --supply $(SUPPLY_PLAN)
	python3 scripts/pin_positions.py --def $(FINAL_RESULTS)/6_final.def $(PINS_ORDER)
	@python3 tests/cases/pins_supply_moved.py $(FINAL_RESULTS)/6_final.def $(FINAL_WORK)/pins_supply_moved.def
	@if python3 scripts/pin_positions.py --def $(FINAL_WORK)/pins_supply_moved.def --compare $(PINS_PLAN) \
	     --supply $(SUPPLY_PLAN) > $(FINAL_WORK)/pins_supply_case.log 2>&1 \
	   || ! grep -q '^FAIL pin_positions  1 supply shapes missing and 1 added' $(FINAL_WORK)/pins_supply_case.log; then \
	  echo "check-pins-final: a moved M9 supply shape was not found"; cat $(FINAL_WORK)/pins_supply_case.log; exit 1; \
	fi
	@rm -f $(FINAL_WORK)/pins_supply_moved.def
	@echo "check-pins-final: the routed DEF with one M9 supply shape moved failed, as expected"

# Every rail reaches M9 through a stack at every M9 strap of its net. The
# same DEF with one stack removed must fail.
# $(call RAIL_FEEDS,DEF)
RAIL_FEEDS = python3 scripts/rail_feeds.py --def $(1) && \
  sed '0,/NEW M2 0 + SHAPE STRIPE ( [0-9]* [0-9]* ) VIA23/{/NEW M2 0 + SHAPE STRIPE ( [0-9]* [0-9]* ) VIA23/d}' $(1) \
    > $(FINAL_WORK)/rail_feeds_case.def && \
  { ! python3 scripts/rail_feeds.py --def $(FINAL_WORK)/rail_feeds_case.def > $(FINAL_WORK)/rail_feeds_case.log 2>&1; } && \
  grep -q '^FAIL rail_feeds  1 of ' $(FINAL_WORK)/rail_feeds_case.log && \
  rm -f $(FINAL_WORK)/rail_feeds_case.def && \
  echo "rail feeds: the DEF with one stack removed failed, as expected"

check-grid: $(FLOW_RESULTS)/3_place.def
	@$(call RAIL_FEEDS,$(FLOW_RESULTS)/3_place.def)

check-grid-final: $(FINAL_RESULTS)/6_final.def
	@$(call RAIL_FEEDS,$(FINAL_RESULTS)/6_final.def)

# Each of the project's own layout checks must fail on its bad input.
check-cases: $(VIEWS_DONE)
	@for case in tests/cases/floorplan_*.def; do \
	  expect=$$(head -1 $$case | sed -n 's/^# expect: *//p'); \
	  python3 scripts/check_floorplan.py --def $$case --config tests/cases/floorplan_cases.mk > /dev/null 2>&1; \
	  status=$$?; \
	  if [ "$$expect" = PASS ] && [ $$status -ne 0 ]; then echo "$$case: expected PASS"; exit 1; fi; \
	  if [ "$$expect" != PASS ] && [ $$status -eq 0 ]; then echo "$$case: expected a failure"; exit 1; fi; \
	done
	@band=$$(sed -n 's/^export UTILIZATION_BAND *= *//p' flow/grade_fast.mk); \
	test -n "$$band" || { echo "flow/grade_fast.mk sets no UTILIZATION_BAND"; exit 1; }; \
	mkdir -p $(BUILD); \
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_reference.def \
	  --config tests/cases/floorplan_cases.mk --band $$band > /dev/null 2>&1 \
	  || { echo "floorplan_reference.def: expected PASS in the fast grade's band"; exit 1; }; \
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_grade_band.def \
	     --config tests/cases/floorplan_cases.mk --band $$band > $(BUILD)/grade_band_case.log 2>&1 \
	   || ! grep -q '^FAIL utilization' $(BUILD)/grade_band_case.log; then \
	  echo "floorplan_grade_band.def: expected a utilization failure in the fast grade's band"; exit 1; \
	fi
	@if python3 scripts/pin_positions.py --def tests/cases/floorplan_reference.def \
	     --compare $(PINS_PLAN) > $(BUILD)/pins_case.log 2>&1 \
	   || ! grep -q '^FAIL pin_positions' $(BUILD)/pins_case.log; then \
	  echo "floorplan_reference.def: expected its pins to differ from the pin plan"; exit 1; \
	fi
	@python3 tests/cases/pins_order_swapped.py $(PINS_PLAN) \
	  $$(sed -n 's/^export DIE_WIDTH *?= *//p' flow/config.mk)x$$(sed -n 's/^export DIE_HEIGHT *?= *//p' flow/config.mk) \
	  $(BUILD)/pins_order_swapped.def
	@if python3 scripts/pin_positions.py --def $(BUILD)/pins_order_swapped.def $(PINS_ORDER) > $(BUILD)/pins_order_case.log 2>&1 \
	   || ! grep -q '^FAIL pin_order  1 edges differ' $(BUILD)/pins_order_case.log; then \
	  echo "pins_order_swapped.py: expected the order check to fail on one edge"; cat $(BUILD)/pins_order_case.log; exit 1; \
	fi
	@! tclsh scripts/audit_netlist.tcl tests/cases/audit_banned.v -views $(VIEWS_DIR) > /dev/null 2>&1
	@echo "check cases: every bad input failed and the reference passed"

audit-place: $(FLOW_RESULTS)/3_place.def
	tclsh scripts/audit_netlist.tcl $(FLOW_RESULTS)/3_place.v -views $(VIEWS_DIR) -top citrine_ibc

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, DEF, netlist, SPEF and the database are copied from the routed design.
# The mode constraints are written from the database with the tree built, one
# file a mode and corner, because each port delay counts from the clock
# arrival at that corner and is written as a plain number. The timing views
# are written one corner a session, from the functional constraints without
# their driving cell, which would otherwise be counted into every arc from an
# input. Logs and scratch files stay in HANDOFF_WORK.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_LIBS     = $$(ls $(VIEWS_DIR)/asap7sc7p5t_*_$${corner}_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib

handoff: $(FINAL_RESULTS)/6_final.def $(VIEWS_DONE)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/citrine_ibc.gds
	cp $(FINAL_RESULTS)/6_final.def $(HANDOFF)/citrine_ibc.def
	cp $(FINAL_RESULTS)/6_final.odb $(HANDOFF)/citrine_ibc.odb
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/citrine_ibc.v
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/citrine_ibc.spef
	cp flow/views/restricted_views.tcl $(HANDOFF)/restricted_views.tcl
	tclsh scripts/view_rules.tcl $(VIEWS_DIR) $(HANDOFF)/restricted_views.txt
	tclsh scripts/audit_netlist.tcl $(FINAL_RESULTS)/6_final.v -views $(VIEWS_DIR) -top citrine_ibc \
	  -report $(HANDOFF)/citrine_ibc_audit.txt > $(HANDOFF_WORK)/audit.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/audit.log; exit 1; }
	CHAINS_DB=$(FINAL_RESULTS)/6_final.odb CHAINS_COUNT=8 CHAINS_RECORD=$(FINAL_RESULTS)/scan_chains.txt \
	CHAINS_OUT=$(HANDOFF)/citrine_ibc_scan_chains.txt \
	$(ROUTER_SCRIPT) scripts/scan_chains.tcl > $(HANDOFF_WORK)/scan_chains.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/scan_chains.log; exit 1; }
	@grep -E '^(chain|scan chains)' $(HANDOFF_WORK)/scan_chains.log
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_THREADS=$(THREADS) HANDOFF_CORNER=$$corner HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	    HANDOFF_DB=$(FINAL_RESULTS)/6_final.odb HANDOFF_SPEF=$(FINAL_RESULTS)/6_final.spef \
	    HANDOFF_SDC=constraints/$$mode.sdc HANDOFF_SDC_OUT=$(HANDOFF)/citrine_ibc_$${mode}_$$corner.sdc \
	    $(ROUTER_SCRIPT) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	tclsh scripts/check_plain_sdc.tcl $(HANDOFF)/citrine_ibc_*.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  lef=""; \
	  if [ $$corner = SS ]; then lef=$(HANDOFF)/citrine_ibc.lef; fi; \
	  grep -v '^set_driving_cell' $(HANDOFF)/citrine_ibc_func_$$corner.sdc > $(HANDOFF_WORK)/views_$$corner.sdc; \
	  HANDOFF_THREADS=$(THREADS) HANDOFF_CORNER=$$corner HANDOFF_LEF_OUT=$$lef HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	  HANDOFF_DB=$(FINAL_RESULTS)/6_final.odb HANDOFF_SDC=$(HANDOFF_WORK)/views_$$corner.sdc \
	  HANDOFF_SPEF=$(FINAL_RESULTS)/6_final.spef HANDOFF_LIB_OUT=$(HANDOFF)/citrine_ibc_$$corner.lib \
	  $(ROUTER_SCRIPT) scripts/handoff.tcl > $(HANDOFF_WORK)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/handoff_$$corner.log; exit 1; }; \
	  test -s $(HANDOFF)/citrine_ibc_$$corner.lib || { echo "handoff: no $$corner view"; exit 1; }; \
	done
	test -s $(HANDOFF)/citrine_ibc.lef
	$(MAKE) --no-print-directory handoff-check
	ls $(HANDOFF)

# The hand-off side loads the netlist, SPEF, plain constraints and Liberty
# alone, one corner a session. Without common-path credit it must give the
# worst setup and hold of the project's constraints on the same database
# within 1 ps, and with the credit never a better figure, with every
# endpoint constrained. The bad inputs in tests/cases must each fail.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

handoff-check: $(VIEWS_DONE)
	@test -s $(HANDOFF)/citrine_ibc_func_SS.sdc || { echo "handoff-check: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/check $(HANDOFF_CASES)
	@rm -f $(HANDOFF)/citrine_ibc_readback.txt
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    CHECK_ROLE=source CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DIR=$(HANDOFF_WORK)/check \
	    CHECK_THREADS=$(THREADS) CHECK_LIBS="$(HANDOFF_LIBS)" CHECK_DB=$(HANDOFF)/citrine_ibc.odb \
	    CHECK_SPEF=$(HANDOFF)/citrine_ibc.spef CHECK_SDC=constraints/$$mode.sdc \
	    $(ROUTER_SCRIPT) scripts/handoff_check.tcl > $(HANDOFF_WORK)/check/source_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(HANDOFF_WORK)/check/source_$${mode}_$$corner.log; exit 1; }; \
	    grep '^source' $(HANDOFF_WORK)/check/source_$${mode}_$$corner.log | tee -a $(HANDOFF)/citrine_ibc_readback.txt; \
	  done; \
	  CHECK_ROLE=readback CHECK_CORNER=$$corner CHECK_MODES="$(HANDOFF_MODES)" CHECK_DIR=$(HANDOFF_WORK)/check \
	  CHECK_THREADS=$(THREADS) CHECK_LIBS="$(HANDOFF_LIBS)" CHECK_NETLIST=$(HANDOFF)/citrine_ibc.v \
	  CHECK_SPEF=$(HANDOFF)/citrine_ibc.spef CHECK_SDC_DIR=$(HANDOFF) \
	  $(ROUTER_SCRIPT) scripts/handoff_check.tcl > $(HANDOFF_WORK)/check/readback_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^hand-off' $(HANDOFF_WORK)/check/readback_$$corner.log | tee -a $(HANDOFF)/citrine_ibc_readback.txt; \
	  if [ $$status -ne 0 ]; then grep -v '^read' $(HANDOFF_WORK)/check/readback_$$corner.log | tail -20; exit 1; fi; \
	done
	@tclsh scripts/check_plain_sdc.tcl $(HANDOFF)/citrine_ibc_*.sdc | tail -1
	@python3 scripts/check_abstract.py --lef $(HANDOFF)/citrine_ibc.lef --def $(HANDOFF)/citrine_ibc.def \
	  --gds $(HANDOFF)/citrine_ibc.gds --config flow/config.mk
	@for case in tests/cases/handoff_sdc_*.sdc; do \
	  expect=$$(head -1 $$case | sed -n 's/^# expect: *//p'); \
	  tclsh scripts/check_plain_sdc.tcl $$case > $(HANDOFF_CASES)/sdc.log 2>&1; \
	  status=$$?; \
	  if [ "$$expect" = PASS ] && [ $$status -ne 0 ]; then echo "$$case: expected PASS"; exit 1; fi; \
	  if [ "$$expect" != PASS ] && { [ $$status -eq 0 ] || ! grep -qF "$${expect#FAIL }" $(HANDOFF_CASES)/sdc.log; }; then \
	    echo "$$case: expected a failure with '$${expect#FAIL }'"; exit 1; fi; \
	done
	@for case in tests/cases/abstract_*.lef; do \
	  expect=$$(head -1 $$case | sed -n 's/^# expect: *//p'); \
	  python3 scripts/check_abstract.py --lef $$case --def tests/cases/abstract_pins.def \
	    --config tests/cases/abstract_cases.mk > $(HANDOFF_CASES)/abstract.log 2>&1; \
	  status=$$?; \
	  if [ "$$expect" = PASS ] && [ $$status -ne 0 ]; then echo "$$case: expected PASS"; exit 1; fi; \
	  if [ "$$expect" != PASS ] && { [ $$status -eq 0 ] || ! grep -qF -- "$${expect#FAIL }" $(HANDOFF_CASES)/abstract.log; }; then \
	    echo "$$case: expected a failure with '$${expect#FAIL }'"; exit 1; fi; \
	done
	@python3 tests/cases/abstract_gds_drop_pin.py $(HANDOFF)/citrine_ibc.gds $(HANDOFF_CASES)/drop_pin.gds
	@! python3 scripts/check_abstract.py --lef $(HANDOFF)/citrine_ibc.lef --def $(HANDOFF)/citrine_ibc.def \
	  --gds $(HANDOFF_CASES)/drop_pin.gds --config flow/config.mk > $(HANDOFF_CASES)/abstract_gds.log 2>&1
	@grep -q 'has no GDS pin shape' $(HANDOFF_CASES)/abstract_gds.log
	@cp $(HANDOFF)/citrine_ibc_*_SS.sdc $(HANDOFF_CASES)/
	@sed -i -f tests/cases/handoff_readback_uncertainty.sed $(HANDOFF_CASES)/citrine_ibc_func_SS.sdc
	@corner=SS; ! CHECK_ROLE=readback CHECK_CORNER=$$corner CHECK_MODES=func CHECK_DIR=$(HANDOFF_WORK)/check \
	  CHECK_THREADS=$(THREADS) CHECK_LIBS="$(HANDOFF_LIBS)" CHECK_NETLIST=$(HANDOFF)/citrine_ibc.v \
	  CHECK_SPEF=$(HANDOFF)/citrine_ibc.spef CHECK_SDC_DIR=$(HANDOFF_CASES) \
	  $(ROUTER_SCRIPT) scripts/handoff_check.tcl > $(HANDOFF_CASES)/readback.log 2>&1
	@grep -q 'func SS: setup' $(HANDOFF_CASES)/readback.log
	@$(MAKE) --no-print-directory parent-route parent-route-cases
	@echo "handoff-check: both modes at every corner match, the parent routes to every pin, and every bad input failed"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# A grade's design description gives clk its period and runs the workload
# at it, so that power and drop are those of the grade.
DESIGN_JSON := $(if $(GRADE),$(BUILD)/design.json)

$(BUILD)/design.json: design.json scripts/grade_design.py $(GRADE_FILES)
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --period-ps $(CLK_PERIOD_PS) design.json $@

signoff-lock:
	signoff lock

# The sign-off corners name the restricted views, so they are built first.
# The placed design stands in for the routed one, so that the run also judges
# the placement. The goals are left to the full run, because the drop goal
# has no figure before routing and a goal without its figure fails.
signoff-function: $(FLOW_RESULTS)/3_place.def $(VIEWS_DONE) $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage,placement -D stage=3_place -v

# As in equiv-final, the laid-out netlist is proven from both resets, with
# the stages of synthesis as hints for the search.
equiv-place: $(FLOW_RESULTS)/3_place.def
	$(MAKE) --no-print-directory equiv NETLIST=$(FLOW_RESULTS)/3_place.v EQUIV_RESET=1 EQUIV_HINTS=$(SYNTH_DIR)/stages

signoff-early: $(FLOW_RESULTS)/3_place.def $(VIEWS_DONE) $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

# ----------------------------------------------------------------------------
# Full sign-off from a clean build
# ----------------------------------------------------------------------------
# The sign-off command judges the routed design; the project's own scripts
# cover what it does not measure. Every step runs, and the target fails if
# any of them failed.
SIGNOFF_STEPS := signoff-full equiv-rtl equiv-final audit-final check-floorplan-final clock-report hold-classes reset-xcheck reset-xcheck-final scan-shift-final \
                 check-pins-final check-grid-final gating-report

# SIGNOFF_ARGS passes --record or --release to the full run.
SIGNOFF_ARGS ?=

signoff-full: $(FLOW_RESULTS)/6_final.def $(VIEWS_DONE) $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

audit-final: $(FINAL_RESULTS)/6_final.def
	tclsh scripts/audit_netlist.tcl $(FINAL_RESULTS)/6_final.v -views $(VIEWS_DIR) -top citrine_ibc

check-floorplan-final: $(FINAL_RESULTS)/6_final.def
	python3 scripts/check_floorplan.py --def $(FINAL_RESULTS)/6_final.def --config flow/config.mk $(FINAL_BAND)

clock-report: $(FINAL_RESULTS)/6_final.def
	CLOCK_CORNERS="slow fast" \
	CLOCK_LIBS_SLOW="$$(ls $(VIEWS_DIR)/asap7sc7p5t_*_SS_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib" \
	CLOCK_LIBS_FAST="$$(ls $(VIEWS_DIR)/asap7sc7p5t_*_FF_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib" \
	CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SDC=$(FINAL_RESULTS)/6_final.sdc \
	CLOCK_SPEF_SLOW=$(FINAL_RESULTS)/6_final.spef CLOCK_SPEF_FAST=$(FINAL_RESULTS)/6_final.spef \
	CLOCK_REPORT=$(FINAL_WORK)/clock_report.txt \
	$(ROUTER_SCRIPT) scripts/clock_report.tcl > $(FINAL_WORK)/clock_report.log 2>&1 \
	  || { tail -20 $(FINAL_WORK)/clock_report.log; exit 1; }
	@tail -20 $(FINAL_WORK)/clock_report.txt
	@if CLOCK_SLEW_LIMIT=30 CLOCK_CORNERS="slow" \
	    CLOCK_LIBS_SLOW="$$(ls $(VIEWS_DIR)/asap7sc7p5t_*_SS_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib" \
	    CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SDC=$(FINAL_RESULTS)/6_final.sdc \
	    CLOCK_SPEF_SLOW=$(FINAL_RESULTS)/6_final.spef CLOCK_REPORT=$(FINAL_WORK)/clock_report_case.txt \
	    $(ROUTER_SCRIPT) scripts/clock_report.tcl > $(FINAL_WORK)/clock_report_case.log 2>&1 \
	   || ! grep -q 'CLOCK REPORT FAIL: clock .* sink nets without a tree' $(FINAL_WORK)/clock_report_case.log; then \
	  echo "clock-report: with a slew aim of 30 ps, the gate-driven groups were not found without a tree"; exit 1; \
	fi
	@echo "clock-report: with a slew aim of 30 ps the gate-driven groups fail, as expected"

# Every cell of hold repair by the endpoint that it protects, with the clock
# leaves at both ends, and the scan links by leaf
hold-classes: $(FINAL_RESULTS)/6_final.def
	HOLD_LIBS_SLOW="$$(ls $(VIEWS_DIR)/asap7sc7p5t_*_SS_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib" \
	HOLD_LIBS_FAST="$$(ls $(VIEWS_DIR)/asap7sc7p5t_*_FF_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib" \
	HOLD_DB=$(FINAL_RESULTS)/6_final.odb HOLD_SDC=constraints/func.sdc HOLD_SPEF=$(FINAL_RESULTS)/6_final.spef \
	HOLD_CHAINS=$(FINAL_RESULTS)/scan_chains.txt \
	HOLD_TABLE=$(FINAL_WORK)/hold_classes.tsv HOLD_SUMMARY=$(FINAL_WORK)/hold_classes.txt \
	$(ROUTER_SCRIPT) scripts/hold_classes.tcl > $(FINAL_WORK)/hold_classes.log 2>&1 \
	  || { tail -20 $(FINAL_WORK)/hold_classes.log; exit 1; }
	@cat $(FINAL_WORK)/hold_classes.txt

# Worst setup path of each class at one corner (a report for the run
# records), with the enable slack of every clock gate: PATHS_STAGE 3_place
# uses wires estimated from the placement. A gate without a timed enable
# check fails the target.
PATHS_CORNER ?= SS
PATHS_STAGE  ?= 6_final
path-classes: $(FINAL_RESULTS)/$(PATHS_STAGE).def
	PATHS_LIBS="$$(ls $(VIEWS_DIR)/asap7sc7p5t_*_$(PATHS_CORNER)_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib" \
	PATHS_DB=$(FINAL_RESULTS)/$(PATHS_STAGE).odb \
	PATHS_SPEF=$(if $(filter 6_final,$(PATHS_STAGE)),$(FINAL_RESULTS)/6_final.spef) \
	PATHS_OUT=$(FINAL_WORK)/path_classes_$(PATHS_STAGE)_$(PATHS_CORNER).txt PATHS_CORNER=$(PATHS_CORNER) \
	$(ROUTER_SCRIPT) scripts/path_classes.tcl > $(FINAL_WORK)/path_classes.log 2>&1 \
	  || { tail -20 $(FINAL_WORK)/path_classes.log; exit 1; }
	@cat $(FINAL_WORK)/path_classes_$(PATHS_STAGE)_$(PATHS_CORNER).txt

reset-xcheck-final: $(FINAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory reset-xcheck XCHECK_NETLIST=$(FINAL_RESULTS)/6_final.v XCHECK_DIR=$(FINAL_VERIFY)/xcheck_final

# The clock tree step orders the chains again, so the shift is simulated on
# the routed netlist, with the chain file of that step.
scan-shift-final: $(FINAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v SCAN_DIR=$(FINAL_VERIFY)/scan_final

# Release 1.5 adds the ECO level (mk/eco.mk) and release 1.6 the clip level
# (mk/clip.mk), each an ECO'd database with its own sign-off configuration
# and the same checks. SIGNOFF_LEVELS picks the levels; all three run by
# default, in the order in which they build on each other.
SIGNOFF_LEVELS ?= release_1_4 eco clip
SIGNOFF_RUN_STEPS  = $(if $(filter release_1_4,$(SIGNOFF_LEVELS)),$(SIGNOFF_STEPS)) \
                      $(if $(filter eco,$(SIGNOFF_LEVELS)),$(ECO_STEPS)) \
                      $(if $(filter clip,$(SIGNOFF_LEVELS)),$(CLIP_STEPS))

signoff:
	@test -n "$(strip $(SIGNOFF_RUN_STEPS))" || { echo "signoff: SIGNOFF_LEVELS names no level"; exit 1; }
	@echo "=== needs"; $(MAKE) --no-print-directory needs \
	  || { echo "signoff: stopped before its first step, a program that it needs is missing"; exit 1; }
	@passed=0; failed=0; \
	for step in $(SIGNOFF_RUN_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "--- $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "--- $$step FAILED"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed ($(SIGNOFF_LEVELS))"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS := needs needs-case model place gating-check equiv-rtl signoff-function check-constraints check-floorplan check-pins check-grid audit-place equiv-place check-cases verify-cases signoff-early \
            eco-bench-unpatched eco-units eco-units-unpatched eco-signoff-function clip-bench-unpatched clip-signoff-function

# The fast grade through placement: synthesis, the placed-design checks, the
# equivalence proof and the early sign-off run (about 3 minutes). Its
# function checks are those of release 1.1, which share RTL and testbench.
CI_GRADE       := fast
CI_GRADE_STEPS := place check-constraints check-floorplan check-pins audit-place equiv-place signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "--- $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "--- $$step FAILED"; \
	  fi; \
	done; \
	for step in $(CI_GRADE_STEPS); do \
	  echo "=== $$step GRADE=$(CI_GRADE)"; \
	  if $(MAKE) --no-print-directory $$step GRADE=$(CI_GRADE); then \
	    passed=$$((passed + 1)); echo "--- $$step GRADE=$(CI_GRADE) passed"; \
	  else \
	    failed=$$((failed + 1)); echo "--- $$step GRADE=$(CI_GRADE) FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

include mk/gating.mk
include mk/eco.mk
include mk/clip.mk
include mk/eco_units.mk

help:
	@echo "targets: views synth audit-synth place layout picture handoff handoff-check check-floorplan audit-place"
	@echo "         bench-all model signoff-function signoff-early signoff ci gating-report gating-check"
	@echo "         eco-src eco-synth eco-layout eco-bench eco-units equiv-eco eco-handoff (release 1.5)"
	@echo "         clip-src clip-synth clip-layout clip-bench equiv-clip clip-handoff (release 1.6)"

FORCE:

.PHONY: views synth audit-synth place layout picture path-classes check-pins check-pins-final check-grid check-grid-final handoff handoff-check check-cases signoff signoff-full audit-final check-floorplan-final reset-xcheck-final scan-shift-final hold-classes check-constraints equiv-place check-floorplan audit-place signoff-lock \
        signoff-function signoff-early ci gating-report help FORCE
