# ============================================================================
# eco.mk : release 1.5, a functional ECO on the routed databases of 1.4
# ============================================================================
# The frozen design of release 1.4 (rtl/, tb/ and the layout scripts) stays
# as it is and make rebuilds its databases. The change of release 1.5 is
# carried as patches in eco/, which are applied to a copy under build/
# (specification section 14).

ECO_PATCH_RTL := eco/rtl.patch
ECO_PATCH_TB  := eco/tb.patch
ECO_SRC       := build/eco_src
ECO_SRC_DONE  := $(ECO_SRC)/patched.txt

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# rtl/, tb/ and model/ are copied and both patches applied without fuzz; a
# missing patch stops the rule. The copy is made again when the content of a
# source or a patch changes.
build/stamps/eco_src.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv model/*.sv)) $(shell find tb -type f | sort) \
	  $(ECO_PATCH_RTL) $(ECO_PATCH_TB)

$(ECO_SRC_DONE): build/stamps/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 --fuzz=0 -d $(ECO_SRC) < $(ECO_PATCH_RTL) > $(ECO_SRC)/patch.log 2>&1 \
	  || { cat $(ECO_SRC)/patch.log; exit 1; }
	patch -p1 --fuzz=0 -d $(ECO_SRC) < $(ECO_PATCH_TB) >> $(ECO_SRC)/patch.log 2>&1 \
	  || { cat $(ECO_SRC)/patch.log; exit 1; }
	! find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep -q .
	@{ echo "patched copy of rtl/, tb/ and model/ with $(ECO_PATCH_RTL) and $(ECO_PATCH_TB)"; \
	   grep '^patching file' $(ECO_SRC)/patch.log; } > $@
	@cat $@

eco-src: $(ECO_SRC_DONE)

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------
# The patched bench runs on the patched RTL (eco-bench) and must fail on the
# RTL of release 1.4 (eco-bench-unpatched).
ECO_RTL_FILES   = $(ECO_SRC)/rtl/citrine_pkg.sv $(filter-out $(ECO_SRC)/rtl/citrine_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_BENCH_FILES = $(ECO_SRC)/tb/models/fakeram_256x64.sv $(CELL_MODEL) $(sort $(wildcard $(ECO_SRC)/model/*.sv)) \
                  $(ECO_SRC)/tb/citrine_ibc_tb.sv
ECO_BENCH_RUNS ?= $(BENCH_RUNS)

eco-bench: $(ECO_SRC_DONE)
	$(MAKE) --no-print-directory bench-all BENCH_DIR=$(ECO_SRC)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" \
	  RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)"

eco-bench-unpatched: $(ECO_SRC_DONE)
	@if $(MAKE) --no-print-directory bench-all BENCH_DIR=$(ECO_SRC)/bench_unpatched BENCH_RUNS="$(ECO_BENCH_RUNS)" \
	     RTL_FILES="$(RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" > $(ECO_SRC)/bench_unpatched.log 2>&1; then \
	  cat $(ECO_SRC)/bench_unpatched.log; echo "eco-bench-unpatched: the patched bench passed on the RTL of release 1.4"; exit 1; \
	fi
	@grep -v 'BENCH PASS' $(ECO_SRC)/bench_unpatched.log | grep -E '^[a-z0-9_]+ ' || true
	@echo "eco-bench-unpatched: the patched bench failed on the RTL of release 1.4, as required"

.PHONY: eco-src eco-bench eco-bench-unpatched

# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------
# flow/eco_rate_ref.tcl edits the routed database of release 1.4 in a flow
# variant of its own, and the flow's final report and GDS merge then write
# the ECO's DEF, netlist, SPEF and GDS from it. The start stays untouched.
ECO_VARIANT     := eco
ECO_RESULTS     := $(BUILD)/flow/results/asap7/citrine_ibc/$(ECO_VARIANT)
ECO_LOGS        := $(BUILD)/flow/logs/asap7/citrine_ibc/$(ECO_VARIANT)
ECO_REPORTS     := $(BUILD)/flow/reports/asap7/citrine_ibc/$(ECO_VARIANT)
ECO_OBJECTS     := $(BUILD)/flow/objects/asap7/citrine_ibc/$(ECO_VARIANT)
ECO_SCRIPT      := flow/eco_rate_ref.tcl

$(STAMPS)/eco_layout.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_SCRIPT) flow/notch_keepout.tcl flow/metal_rc.tcl flow/config.mk $(GRADE_FILES)

$(ECO_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.def $(STAMPS)/eco_layout.sha
	$(MAKE) --no-print-directory eco-layout-run

eco-layout: $(ECO_RESULTS)/6_final.def

eco-layout-run:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_OBJECTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_DB_IN=$(abspath $(FLOW_RESULTS))/6_final.odb ECO_SDC=$(abspath $(FLOW_RESULTS))/6_final.sdc \
	ECO_CHAINS_IN=$(abspath $(FLOW_RESULTS))/scan_chains.txt ECO_CHAINS_OUT=$(abspath $(ECO_RESULTS))/scan_chains.txt \
	ECO_SPEF=$(abspath $(ECO_RESULTS))/6_0_eco.spef ECO_SUMMARY=$(abspath $(ECO_RESULTS))/eco_summary.txt \
	ECO_DRC_REPORT=$(abspath $(ECO_REPORTS))/6_0_eco_drc.rpt \
	ECO_DB_OUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(PROJECT_ROOT)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run \
	  > $(ECO_LOGS)/eco_make.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_make.log; exit 1; }
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds \
	  > $(ECO_LOGS)/eco_finish.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_finish.log; exit 1; }
	test -s $(ECO_RESULTS)/6_final.def
	test -s $(ECO_RESULTS)/6_final.gds
	@cat $(ECO_RESULTS)/eco_summary.txt | grep -v '^added\|^rerouted'

.PHONY: eco-layout eco-layout-run

# ----------------------------------------------------------------------------
# Patched synthesis and design description
# ----------------------------------------------------------------------------
# The patched RTL is synthesized with the script of release 1.4. Its netlist
# is the sign-off equivalence check's reference for the ECO'd layout.
ECO_DIR            := $(BUILD)/eco
ECO_SYNTH          := $(ECO_DIR)/synth/citrine_ibc.v
ECO_DESIGN         := $(ECO_DIR)/design.json
ECO_SIGNOFF_CONFIG := $(basename $(SIGNOFF_CONFIG))_eco.toml
ECO_RTL_CHANGED     = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCH_RTL))

$(STAMPS)/eco_synth.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCH_RTL) $(RTL_SOURCES) tools/synth.tcl constraints/func.sdc \
	  flow/views/restricted_views.tcl $(GRADE_FILES)

$(ECO_SYNTH): $(ECO_SRC_DONE) $(STAMPS)/eco_synth.sha $(VIEWS_DONE)
	@mkdir -p $(@D)
	SYNTH_RTL_DIR=$(ECO_SRC)/rtl $(SYNTH_RUN) $(@D) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/results.txt

eco-synth: $(ECO_SYNTH)

$(ECO_DESIGN): $(ECO_SRC_DONE) scripts/eco_design.py $(or $(DESIGN_JSON),design.json) mk/eco.mk
	python3 scripts/eco_design.py --copy $(ECO_SRC) $(or $(DESIGN_JSON),design.json) $@

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
# The project's checks of a routed design run again on the ECO'd database,
# with their results in ECO_DIR.
ECO_FINAL = FINAL_RESULTS=$(ECO_RESULTS) FINAL_WORK=$(ECO_DIR)/work FINAL_VERIFY=$(ECO_DIR)/verify

signoff-eco-full: $(ECO_RESULTS)/6_final.def $(ECO_SYNTH) $(ECO_DESIGN) $(VIEWS_DONE)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

eco-work:
	@mkdir -p $(ECO_DIR)/work $(ECO_DIR)/verify

audit-eco check-floorplan-eco clock-report-eco hold-classes-eco check-pins-eco check-grid-eco: eco-work
	$(MAKE) --no-print-directory $(patsubst %-eco,%,$@)$(if $(filter audit-eco check-floorplan-eco check-pins-eco check-grid-eco,$@),-final) $(ECO_FINAL)

path-classes-eco: eco-work
	$(MAKE) --no-print-directory path-classes $(ECO_FINAL)

reset-xcheck-eco: eco-src
	$(MAKE) --no-print-directory reset-xcheck XCHECK_DIR=$(ECO_DIR)/verify/xcheck \
	  XCHECK_REPLACE="$(foreach file,$(ECO_RTL_CHANGED),$(file)=$(ECO_SRC)/$(file))"

reset-xcheck-eco-final: eco-work
	$(MAKE) --no-print-directory reset-xcheck-final $(ECO_FINAL)

scan-shift-eco: eco-work
	$(MAKE) --no-print-directory scan-shift-final $(ECO_FINAL) SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt

# The routed netlist of release 1.4 stays the reference of gating, since the
# ECO adds one flop to a gated group and no group of its own.
gating-report-eco: eco-work $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory gating-report GATING_STAGE=$(ECO_RESULTS)/6_final GATING_DIR=$(ECO_DIR)/gating \
	  GATING_SOURCES="$(ECO_SRC)/tb/models/fakeram_256x64.sv $(wildcard $(ECO_SRC)/model/*.sv) $(ECO_SRC)/tb/citrine_ibc_tb.sv"

# ----------------------------------------------------------------------------
# Proofs of the ECO
# ----------------------------------------------------------------------------
# A to C are the chain of release 1.4 with the patched RTL: the ECO'd routed
# netlist against the RTL from both resets, the patched synthesis against
# the RTL, and the routed netlist against that synthesis register by
# register. D holds cmd_data[64] at 0 and proves the ECO'd netlist equal to
# the routed netlist of release 1.4 register by register, with held_rate_ref
# at the 0 that it holds once clocked (scripts/eco_settled_copy.py checks
# that it takes bit 64 through buffers alone). The checker gave no answer on
# the same claim from both resets with registers free, which
# equiv-eco-from-reset still runs (specification section 14.7). D's case
# changes one more cell, the port buffer of bit 65, and must part at
# held_malformed. A and B take the stages of the patched synthesis as hints
# of the search, as the proofs of release 1.4 do, since A gave no answer
# without them on a loaded host.
ECO_EQUIV    := $(ECO_DIR)/verify/equiv
ECO_NETLIST  := $(ECO_RESULTS)/6_final.v
ECO_HELD     := cmd_data[64]=0

equiv-eco: EQUIV_SOURCES := $(ECO_SRC)/rtl
equiv-eco: EQUIV_HINTS = $(ECO_DIR)/synth/stages
equiv-eco: $(ECO_RESULTS)/6_final.def $(ECO_SYNTH)
	$(call EQUIV_RUN_RESET,$(ECO_NETLIST),$(ECO_EQUIV)/rtl)
	$(call EQUIV_RUN,$(ECO_SYNTH),$(ECO_EQUIV)/synthesis_rtl)
	$(call EQUIV_PAIRED,$(ECO_SYNTH),$(ECO_NETLIST),$(ECO_EQUIV)/synthesis)
	mkdir -p $(ECO_EQUIV)/case
	python3 scripts/eco_settled_copy.py $(ECO_NETLIST) $(ECO_EQUIV)/settled.v
	$(call EQUIV_PAIRED_HELD,$(ROUTED_NETLIST),$(ECO_EQUIV)/settled.v,$(ECO_EQUIV)/release_1_4,$(ECO_HELD))
	python3 tests/cases/eco_one_more_cell.py $(ECO_EQUIV)/settled.v $(ECO_EQUIV)/case/one_more_cell.v
	! { $(call EQUIV_PAIRED_HELD,$(ROUTED_NETLIST),$(ECO_EQUIV)/case/one_more_cell.v,$(ECO_EQUIV)/case/proof,$(ECO_HELD)); }
	grep -qxE "registers differ|different" $(ECO_EQUIV)/case/proof/outcome.txt
	grep -q '^u_search\.u_command\.held_malformed' $(ECO_EQUIV)/case/proof/differ.txt
	@echo "equiv-eco: the ECO'd routed netlist is equal to the patched RTL and its synthesis, and with $(ECO_HELD) to the routed netlist of release 1.4; the case with one more cell changed parted at held_malformed"

equiv-eco-from-reset: $(ECO_RESULTS)/6_final.def
	$(call EQUIV_HELD,$(ROUTED_NETLIST),$(ECO_NETLIST),$(ECO_EQUIV)/release_1_4_from_reset,$(ECO_HELD))

# ----------------------------------------------------------------------------
# Hand-off of the ECO
# ----------------------------------------------------------------------------
# The hand-off set of the ECO'd database, with the read-back and the parent
# routing test of release 1.4. Its abstract must equal that of release 1.4,
# which make handoff writes first, and a copy with one pin moved must not.
ECO_HANDOFF := $(ECO_DIR)/handoff

eco-handoff: $(ECO_RESULTS)/6_final.def $(VIEWS_DONE)
	@test -s $(HANDOFF)/citrine_ibc.lef || { echo "eco-handoff: run make handoff for release 1.4 first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(ECO_FINAL) HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_DIR)/handoff_work \
	  PARENT_LEF=$(ECO_HANDOFF)/citrine_ibc.lef PARENT_WORK=$(ECO_DIR)/parent_route PARENT_CASES_WORK=$(ECO_DIR)/parent_route_cases
	grep -q 'u_search.u_command.held_rate_ref' $(ECO_HANDOFF)/citrine_ibc_scan_chains.txt
	python3 scripts/compare_abstract.py --lef $(ECO_HANDOFF)/citrine_ibc.lef --reference $(HANDOFF)/citrine_ibc.lef
	@sed '0,/^\( *RECT  *\)\([0-9.]*\) /s//\1999.000 /' $(ECO_HANDOFF)/citrine_ibc.lef > $(ECO_DIR)/handoff_work/pin_moved.lef
	@! python3 scripts/compare_abstract.py --lef $(ECO_DIR)/handoff_work/pin_moved.lef --reference $(HANDOFF)/citrine_ibc.lef \
	  > $(ECO_DIR)/handoff_work/compare_case.log
	@grep -q '^FAIL compare_abstract  1 differences' $(ECO_DIR)/handoff_work/compare_case.log
	@echo "eco-handoff: the abstract equals that of release 1.4, and a copy with one pin moved failed, as expected"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The ECO configuration's lock, design and bench checks on the patched copy,
# in a folder of their own. Its coverage and mutants, which build the bench
# again for each and take about half an hour here, run in make signoff.
ECO_CI_CHECKS ?= lock,design,bench

eco-signoff-function: $(ECO_DESIGN) $(VIEWS_DONE)
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_CI_CHECKS) --out $(ECO_DIR)/signoff_function

# Steps of the ECO level in make signoff
ECO_STEPS := signoff-eco-full equiv-eco audit-eco check-floorplan-eco clock-report-eco hold-classes-eco \
             path-classes-eco reset-xcheck-eco reset-xcheck-eco-final scan-shift-eco check-pins-eco \
             check-grid-eco gating-report-eco eco-bench-unpatched

.PHONY: eco-signoff-function eco-handoff eco-synth signoff-eco-full eco-work audit-eco check-floorplan-eco clock-report-eco hold-classes-eco \
        check-pins-eco check-grid-eco path-classes-eco reset-xcheck-eco reset-xcheck-eco-final scan-shift-eco \
        gating-report-eco equiv-eco equiv-eco-from-reset
