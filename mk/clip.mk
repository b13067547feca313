# ============================================================================
# clip.mk : release 1.6, the clip age ECO on the databases of 1.5
# ============================================================================
# Release 1.6 mends the pairing of search age and tracker snapshot in the
# row clip (specification section 15). Its patches apply on top of those of
# release 1.5 in a copy of their own, and its script edits the ECO'd routed
# database of release 1.5, which stays as make builds it.

CLIP_PATCH_RTL := eco/clip_rtl.patch
CLIP_PATCH_TB  := eco/clip_tb.patch
CLIP_SRC       := build/clip_src
CLIP_SRC_DONE  := $(CLIP_SRC)/patched.txt

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
build/stamps/clip_src.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv model/*.sv)) $(shell find tb -type f | sort) \
	  $(ECO_PATCH_RTL) $(ECO_PATCH_TB) $(CLIP_PATCH_RTL) $(CLIP_PATCH_TB)

$(CLIP_SRC_DONE): build/stamps/clip_src.sha
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)
	cp -r rtl tb model $(CLIP_SRC)/
	@for file in $(ECO_PATCH_RTL) $(ECO_PATCH_TB) $(CLIP_PATCH_RTL) $(CLIP_PATCH_TB); do \
	  patch -p1 --fuzz=0 -d $(CLIP_SRC) < $$file >> $(CLIP_SRC)/patch.log 2>&1 \
	    || { cat $(CLIP_SRC)/patch.log; echo "clip-src: $$file does not apply"; exit 1; }; \
	done
	! find $(CLIP_SRC) -name '*.orig' -o -name '*.rej' | grep -q .
	@{ echo "patched copy of rtl/, tb/ and model/ with $(ECO_PATCH_RTL), $(ECO_PATCH_TB), $(CLIP_PATCH_RTL) and $(CLIP_PATCH_TB)"; \
	   grep '^patching file' $(CLIP_SRC)/patch.log; } > $@
	@cat $@

clip-src: $(CLIP_SRC_DONE)

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
# The bench of release 1.6 runs on its RTL (clip-bench) and its overtake
# cases must fail on the RTL of release 1.5 (clip-bench-unpatched). The
# sign-off bench takes twelve runs, so those cases also run after the newctu
# run.
CLIP_RTL_FILES   = $(CLIP_SRC)/rtl/citrine_pkg.sv $(filter-out $(CLIP_SRC)/rtl/citrine_pkg.sv,$(sort $(wildcard $(CLIP_SRC)/rtl/*.sv)))
CLIP_BENCH_FILES = $(CLIP_SRC)/tb/models/fakeram_256x64.sv $(CELL_MODEL) $(sort $(wildcard $(CLIP_SRC)/model/*.sv)) \
                   $(CLIP_SRC)/tb/citrine_ibc_tb.sv
CLIP_BENCH_RUNS ?= $(BENCH_RUNS)

clip-bench: $(CLIP_SRC_DONE)
	$(MAKE) --no-print-directory bench-all BENCH_DIR=$(CLIP_SRC)/bench BENCH_RUNS="$(CLIP_BENCH_RUNS)" \
	  RTL_FILES="$(CLIP_RTL_FILES)" BENCH_FILES="$(CLIP_BENCH_FILES)"

clip-bench-unpatched: $(CLIP_SRC_DONE) $(ECO_SRC_DONE)
	@if $(MAKE) --no-print-directory bench-all BENCH_DIR=$(CLIP_SRC)/bench_unpatched BENCH_RUNS=overtake \
	     RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(CLIP_BENCH_FILES)" > $(CLIP_SRC)/bench_unpatched.log 2>&1; then \
	  cat $(CLIP_SRC)/bench_unpatched.log; echo "clip-bench-unpatched: the overtake run passed on the RTL of release 1.5"; exit 1; \
	fi
	@grep -E '^[a-z0-9_]+ ' $(CLIP_SRC)/bench_unpatched.log || true
	@echo "clip-bench-unpatched: the overtake run failed on the RTL of release 1.5, as required"

.PHONY: clip-src clip-bench clip-bench-unpatched

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------
# flow/eco_clip_age.tcl edits the routed database of release 1.5 in a flow
# variant of its own, and the flow's final report and GDS merge then write
# the ECO's DEF, netlist, SPEF and GDS from it.
CLIP_VARIANT := clip
CLIP_RESULTS := $(BUILD)/flow/results/asap7/citrine_ibc/$(CLIP_VARIANT)
CLIP_LOGS    := $(BUILD)/flow/logs/asap7/citrine_ibc/$(CLIP_VARIANT)
CLIP_REPORTS := $(BUILD)/flow/reports/asap7/citrine_ibc/$(CLIP_VARIANT)
CLIP_OBJECTS := $(BUILD)/flow/objects/asap7/citrine_ibc/$(CLIP_VARIANT)
CLIP_SCRIPT  := flow/eco_clip_age.tcl

$(STAMPS)/clip_layout.sha: FORCE
	@scripts/stamp.sh $@ $(CLIP_SCRIPT) flow/eco_procs.tcl flow/notch_keepout.tcl flow/metal_rc.tcl flow/config.mk $(GRADE_FILES)

$(CLIP_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.def $(STAMPS)/clip_layout.sha
	$(MAKE) --no-print-directory clip-layout-run

clip-layout: $(CLIP_RESULTS)/6_final.def

clip-layout-run:
	rm -rf $(CLIP_RESULTS) $(CLIP_LOGS) $(CLIP_REPORTS) $(CLIP_OBJECTS)
	mkdir -p $(CLIP_RESULTS) $(CLIP_LOGS) $(CLIP_REPORTS)
	cp $(ECO_RESULTS)/6_final.sdc $(CLIP_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(CLIP_RESULTS)/6_1_fill.sdc
	ECO_DB_IN=$(abspath $(ECO_RESULTS))/6_final.odb ECO_SDC=$(abspath $(ECO_RESULTS))/6_final.sdc \
	ECO_CHAINS_IN=$(abspath $(ECO_RESULTS))/scan_chains.txt ECO_CHAINS_OUT=$(abspath $(CLIP_RESULTS))/scan_chains.txt \
	ECO_SPEF=$(abspath $(CLIP_RESULTS))/6_0_eco.spef ECO_SUMMARY=$(abspath $(CLIP_RESULTS))/eco_summary.txt \
	ECO_DRC_REPORT=$(abspath $(CLIP_REPORTS))/6_0_eco_drc.rpt \
	ECO_DB_OUT=$(abspath $(CLIP_RESULTS))/6_1_fill.odb \
	$(FLOW_MAKE) FLOW_VARIANT=$(CLIP_VARIANT) RUN_SCRIPT=$(PROJECT_ROOT)/$(CLIP_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run \
	  > $(CLIP_LOGS)/eco_make.log 2>&1 || { tail -30 $(CLIP_LOGS)/eco_make.log; exit 1; }
	test -s $(CLIP_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(CLIP_VARIANT) do-6_final.sdc do-6_report do-gds \
	  > $(CLIP_LOGS)/eco_finish.log 2>&1 || { tail -30 $(CLIP_LOGS)/eco_finish.log; exit 1; }
	test -s $(CLIP_RESULTS)/6_final.def
	test -s $(CLIP_RESULTS)/6_final.gds
	@cat $(CLIP_RESULTS)/eco_summary.txt | grep -v '^added\|^rerouted'

.PHONY: clip-layout clip-layout-run

# ----------------------------------------------------------------------------
# Patched synthesis and design description
# ----------------------------------------------------------------------------
CLIP_DIR            := $(BUILD)/clip
CLIP_SYNTH          := $(CLIP_DIR)/synth/citrine_ibc.v
CLIP_DESIGN         := $(CLIP_DIR)/design.json
CLIP_SIGNOFF_CONFIG := $(basename $(SIGNOFF_CONFIG))_clip.toml
CLIP_RTL_CHANGED     = $(sort $(ECO_RTL_CHANGED) $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(CLIP_PATCH_RTL)))

$(STAMPS)/clip_synth.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCH_RTL) $(CLIP_PATCH_RTL) $(RTL_SOURCES) tools/synth.tcl constraints/func.sdc \
	  flow/views/restricted_views.tcl $(GRADE_FILES)

$(CLIP_SYNTH): $(CLIP_SRC_DONE) $(STAMPS)/clip_synth.sha $(VIEWS_DONE)
	@mkdir -p $(@D)
	SYNTH_RTL_DIR=$(CLIP_SRC)/rtl $(SYNTH_RUN) $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt

clip-synth: $(CLIP_SYNTH)

$(CLIP_DESIGN): $(CLIP_SRC_DONE) scripts/eco_design.py $(or $(DESIGN_JSON),design.json) mk/clip.mk
	python3 scripts/eco_design.py --copy $(CLIP_SRC) $(or $(DESIGN_JSON),design.json) $@

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
CLIP_FINAL = FINAL_RESULTS=$(CLIP_RESULTS) FINAL_WORK=$(CLIP_DIR)/work FINAL_VERIFY=$(CLIP_DIR)/verify

signoff-clip-full: $(CLIP_RESULTS)/6_final.def $(CLIP_SYNTH) $(CLIP_DESIGN) $(VIEWS_DONE)
	signoff run $(CLIP_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

clip-work:
	@mkdir -p $(CLIP_DIR)/work $(CLIP_DIR)/verify

audit-clip check-floorplan-clip clock-report-clip hold-classes-clip check-pins-clip check-grid-clip: clip-work
	$(MAKE) --no-print-directory $(patsubst %-clip,%,$@)$(if $(filter audit-clip check-floorplan-clip check-pins-clip check-grid-clip,$@),-final) $(CLIP_FINAL)

path-classes-clip: clip-work
	$(MAKE) --no-print-directory path-classes $(CLIP_FINAL)

reset-xcheck-clip: clip-src
	$(MAKE) --no-print-directory reset-xcheck XCHECK_DIR=$(CLIP_DIR)/verify/xcheck \
	  XCHECK_REPLACE="$(foreach file,$(CLIP_RTL_CHANGED),$(file)=$(CLIP_SRC)/$(file))"

reset-xcheck-clip-final: clip-work
	$(MAKE) --no-print-directory reset-xcheck-final $(CLIP_FINAL)

scan-shift-clip: clip-work
	$(MAKE) --no-print-directory scan-shift-final $(CLIP_FINAL) SCAN_CHAINS=$(CLIP_RESULTS)/scan_chains.txt

# The routed netlist of release 1.4 stays the reference of gating, since the
# ECO adds four ungated flops and no group of its own.
gating-report-clip: clip-work $(CLIP_RESULTS)/6_final.def
	$(MAKE) --no-print-directory gating-report GATING_STAGE=$(CLIP_RESULTS)/6_final GATING_DIR=$(CLIP_DIR)/gating \
	  GATING_SOURCES="$(CLIP_SRC)/tb/models/fakeram_256x64.sv $(wildcard $(CLIP_SRC)/model/*.sv) $(CLIP_SRC)/tb/citrine_ibc_tb.sv"

# ----------------------------------------------------------------------------
# Proofs of the ECO
# ----------------------------------------------------------------------------
# A to C are the chain of release 1.5 with the RTL of release 1.6: the routed
# netlist against the RTL from both resets, the patched synthesis against
# the RTL, and the routed netlist against that synthesis register by
# register. The case moves one load of the new age select back to the old
# age net and must part at the stage 2 registers of the clip.
CLIP_EQUIV   := $(CLIP_DIR)/verify/equiv
CLIP_NETLIST := $(CLIP_RESULTS)/6_final.v

equiv-clip: EQUIV_SOURCES := $(CLIP_SRC)/rtl
equiv-clip: EQUIV_HINTS = $(CLIP_DIR)/synth/stages
equiv-clip: $(CLIP_RESULTS)/6_final.def $(CLIP_SYNTH)
	$(call EQUIV_RUN_RESET,$(CLIP_NETLIST),$(CLIP_EQUIV)/rtl)
	$(call EQUIV_RUN,$(CLIP_SYNTH),$(CLIP_EQUIV)/synthesis_rtl)
	$(call EQUIV_PAIRED,$(CLIP_SYNTH),$(CLIP_NETLIST),$(CLIP_EQUIV)/synthesis)
	mkdir -p $(CLIP_EQUIV)/case
	python3 tests/cases/clip_old_age.py $(CLIP_NETLIST) $(CLIP_EQUIV)/case/old_age.v
	! { $(call EQUIV_PAIRED,$(CLIP_SYNTH),$(CLIP_EQUIV)/case/old_age.v,$(CLIP_EQUIV)/case/proof); }
	grep -qxE "registers differ|different" $(CLIP_EQUIV)/case/proof/outcome.txt
	grep -q '^u_search\.u_clip\.s2_' $(CLIP_EQUIV)/case/proof/differ.txt
	! grep -v '^u_search\.u_clip\.s2_' $(CLIP_EQUIV)/case/proof/differ.txt
	@echo "equiv-clip: the routed netlist of release 1.6 is equal to its RTL and its synthesis; the case with the old age parted at the clip's stage 2 registers"

# ----------------------------------------------------------------------------
# Hand-off of the ECO
# ----------------------------------------------------------------------------
# The abstract must equal that of release 1.4, which make handoff writes
# first, and a copy with one pin moved must not.
CLIP_HANDOFF := $(CLIP_DIR)/handoff

clip-handoff: $(CLIP_RESULTS)/6_final.def $(VIEWS_DONE)
	@test -s $(HANDOFF)/citrine_ibc.lef || { echo "clip-handoff: run make handoff for release 1.4 first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(CLIP_FINAL) HANDOFF=$(CLIP_HANDOFF) HANDOFF_WORK=$(CLIP_DIR)/handoff_work \
	  PARENT_LEF=$(CLIP_HANDOFF)/citrine_ibc.lef PARENT_WORK=$(CLIP_DIR)/parent_route PARENT_CASES_WORK=$(CLIP_DIR)/parent_route_cases
	grep -q 'u_search.u_clip.age_seen' $(CLIP_HANDOFF)/citrine_ibc_scan_chains.txt
	python3 scripts/compare_abstract.py --lef $(CLIP_HANDOFF)/citrine_ibc.lef --reference $(HANDOFF)/citrine_ibc.lef
	@sed '0,/^\( *RECT  *\)\([0-9.]*\) /s//\1999.000 /' $(CLIP_HANDOFF)/citrine_ibc.lef > $(CLIP_DIR)/handoff_work/pin_moved.lef
	@! python3 scripts/compare_abstract.py --lef $(CLIP_DIR)/handoff_work/pin_moved.lef --reference $(HANDOFF)/citrine_ibc.lef \
	  > $(CLIP_DIR)/handoff_work/compare_case.log
	@grep -q '^FAIL compare_abstract  1 differences' $(CLIP_DIR)/handoff_work/compare_case.log
	@echo "clip-handoff: the abstract equals that of release 1.4, and a copy with one pin moved failed, as expected"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
clip-signoff-function: $(CLIP_DESIGN) $(VIEWS_DONE)
	signoff run $(CLIP_SIGNOFF_CONFIG) --only $(ECO_CI_CHECKS) --out $(CLIP_DIR)/signoff_function

# Steps of the ECO level in make signoff
CLIP_STEPS := signoff-clip-full equiv-clip audit-clip check-floorplan-clip clock-report-clip hold-classes-clip \
              path-classes-clip reset-xcheck-clip reset-xcheck-clip-final scan-shift-clip check-pins-clip \
              check-grid-clip gating-report-clip clip-bench-unpatched

.PHONY: clip-signoff-function clip-handoff clip-synth signoff-clip-full clip-work audit-clip check-floorplan-clip \
        clock-report-clip hold-classes-clip check-pins-clip check-grid-clip path-classes-clip reset-xcheck-clip \
        reset-xcheck-clip-final scan-shift-clip gating-report-clip equiv-clip
