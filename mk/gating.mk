# ============================================================================
# gating.mk : clock gating classes and power by unit
# ============================================================================

GATING_DIR      := $(BUILD)/gating
GATING_STAGE    := $(FLOW_RESULTS)/6_final
GATING_INPUTS   := $(addprefix $(GATING_STAGE),.v .def .odb .spef)
GATING_CLOCKS   := --clock clk --clock ring_clk
GATING_PERIOD   := $(shell awk 'BEGIN { printf "%g", $(or $(CLK_PERIOD_PS),1000) / 1000 }')
GATING_SIGNOFF  := $(basename $(notdir $(SIGNOFF_CONFIG)))
GATING_SECONDS  ?= 900
GATING_LIBS      = $$(ls $(VIEWS_DIR)/asap7sc7p5t_*_TT_* | tr '\n' ' ') $(VIEWS_DIR)/fakeram_256x64.lib
GATING_SOURCES  := tb/models/fakeram_256x64.sv model/citrine_model_pkg.sv tb/citrine_ibc_tb.sv
GATING_LISTED   := doc/hold_groups.tsv
GATING_CHECK    := $(BUILD)/gating_check

# ----------------------------------------------------------------------------
# Classes, workload activity, power and the report
# ----------------------------------------------------------------------------
# The workload run of the testbench on the routed netlist gives the
# activity of every net, at the grade's clk period. The dump is removed once
# its activity table is written, because it takes about 300 MB.
gating-report: $(VT_WRAPPERS) $(VIEWS_DONE)
	@for file in $(GATING_INPUTS); do \
	  test -s $$file || { echo "gating-report: FAIL, $$file is missing"; exit 1; }; \
	done
	@rm -rf $(GATING_DIR)
	@mkdir -p $(GATING_DIR)
	python3 scripts/gating.py classify --netlist $(GATING_STAGE).v --views $(VIEWS_DIR) $(GATING_CLOCKS) \
	  --macro fakeram_256x64 --out $(GATING_DIR)/classes.tsv
	python3 scripts/gating.py bench --dir $(GATING_DIR)/bench --netlist $(GATING_STAGE).v \
	  --cells $(GATE_MODELS) --sources $(GATING_SOURCES) --gate-options="$(SIM_GATE_OPTIONS)" \
	  --plusargs="+test=workload +period_ns=$(GATING_PERIOD)" --vcd $(GATING_DIR)/bench/workload.vcd
	timeout $(GATING_SECONDS) $(call SIM_RUN,$(GATING_DIR)/bench/files.f,gating_activity,$(SEED)) \
	  > $(GATING_DIR)/bench/workload.log 2>&1 || { tail -20 $(GATING_DIR)/bench/workload.log; exit 1; }
	@grep -v '^- ' $(GATING_DIR)/bench/workload.log | tail -1 | grep -qx "BENCH PASS" \
	  || { echo "gating-report: FAIL, the workload run did not pass"; exit 1; }
	python3 scripts/gating.py activity --vcd $(GATING_DIR)/bench/workload.vcd --scope gating_activity.bench.dut \
	  --classes $(GATING_DIR)/classes.tsv --out $(GATING_DIR)/activity.txt --duty $(GATING_DIR)/duty.tsv
	rm -f $(GATING_DIR)/bench/workload.vcd
	GATING_LIBS="$(GATING_LIBS)" GATING_DB=$(GATING_STAGE).odb GATING_SPEF=$(GATING_STAGE).spef \
	GATING_SDC=constraints/func.sdc GATING_ACTIVITY=$(GATING_DIR)/activity.txt GATING_OUT=$(GATING_DIR) \
	  $(ROUTER_SCRIPT) scripts/gating_power.tcl > $(GATING_DIR)/power.log 2>&1 \
	  || { tail -20 $(GATING_DIR)/power.log; exit 1; }
	@grep -q '^GATING POWER PASS' $(GATING_DIR)/power.log || { echo "gating-report: FAIL, no power pass line"; exit 1; }
	python3 scripts/gating.py report --classes $(GATING_DIR)/classes.tsv --netlist $(GATING_STAGE).v \
	  --views $(VIEWS_DIR) $(GATING_CLOCKS) --duty $(GATING_DIR)/duty.tsv \
	  --power $(GATING_DIR)/power_cells.json --clock-pins $(GATING_DIR)/power_clock_pins.json \
	  --groups $(GATING_DIR)/power_groups.txt --signoff-csv runs/signoff.csv --signoff-name $(GATING_SIGNOFF) \
	  --limits signoff/$(GATING_SIGNOFF).limits.toml \
	  --out $(GATING_DIR)/gating_report.txt > /dev/null
	@grep -E '^(gated|hold|every_cycle|total|logic without|sign-off total|Candidates)' $(GATING_DIR)/gating_report.txt
	@$(MAKE) --no-print-directory gating-cases
	@$(MAKE) --no-print-directory gating-check-case GATING_CASE_CLASSES=$(GATING_DIR)/classes.tsv
	@python3 scripts/gating.py check --classes $(GATING_DIR)/classes.tsv --listed $(GATING_LISTED) \
	  > $(GATING_DIR)/gating_check.txt; status=$$?; cat $(GATING_DIR)/gating_check.txt; exit $$status

# ----------------------------------------------------------------------------
# Hold groups of the synthesized netlist against the listed ones
# ----------------------------------------------------------------------------
# The hold groups of the synthesized netlist can differ from the routed ones
# by a few flops, because repair changes the cones around an enable. This
# check is the early one, and gating-report judges the routed netlist.
$(GATING_CHECK)/classes.tsv: $(SYNTH_NETLIST) $(VIEWS_DONE) scripts/gating.py
	@mkdir -p $(@D)
	python3 scripts/gating.py classify --netlist $(SYNTH_NETLIST) --views $(VIEWS_DIR) $(GATING_CLOCKS) \
	  --macro fakeram_256x64 --out $@.part
	@mv $@.part $@

gating-check: $(GATING_CHECK)/classes.tsv
	@$(MAKE) --no-print-directory gating-check-case GATING_CASE_CLASSES=$(GATING_CHECK)/classes.tsv
	@python3 scripts/gating.py check --classes $(GATING_CHECK)/classes.tsv --listed $(GATING_LISTED) \
	  > $(GATING_CHECK)/gating_check.txt; status=$$?; cat $(GATING_CHECK)/gating_check.txt; exit $$status

# ----------------------------------------------------------------------------
# Kept bad input
# ----------------------------------------------------------------------------
# One flop clocked from a data net must leave the classification failing.
gating-cases: $(VIEWS_DONE)
	@test -s $(GATING_STAGE).v || { echo "gating-cases: FAIL, $(GATING_STAGE).v is missing"; exit 1; }
	@mkdir -p $(GATING_DIR)/cases
	@python3 tests/cases/gating_data_clock.py $(GATING_STAGE).v $(GATING_DIR)/cases/data_clock.v
	@! python3 scripts/gating.py classify --netlist $(GATING_DIR)/cases/data_clock.v --views $(VIEWS_DIR) \
	  $(GATING_CLOCKS) --macro fakeram_256x64 --out $(GATING_DIR)/cases/classes.tsv > $(GATING_DIR)/cases/classify.log 2>&1 \
	  || { echo "gating-cases: FAIL, a flop clocked from a data net was classified"; exit 1; }
	@grep -q "UNCLASSIFIED .*neither a buffer, an inverter nor a clock gate" $(GATING_DIR)/cases/classify.log \
	  || { echo "gating-cases: FAIL, the classification failed for another reason"; cat $(GATING_DIR)/cases/classify.log; exit 1; }
	@rm -f $(GATING_DIR)/cases/data_clock.v
	@echo "gating-cases: the flop clocked from a data net was left unclassified, as expected"

# Without the row of pass_bx and pass_by the check must fail, and name them.
GATING_CASE_CLASSES ?= $(GATING_CHECK)/classes.tsv
GATING_CASE_LOG      = $(dir $(GATING_CASE_CLASSES))cases/unlisted.log

gating-check-case:
	@test -s $(GATING_CASE_CLASSES) || { echo "gating-check-case: FAIL, $(GATING_CASE_CLASSES) is missing"; exit 1; }
	@mkdir -p $(dir $(GATING_CASE_LOG))
	@! python3 scripts/gating.py check --classes $(GATING_CASE_CLASSES) --listed tests/cases/gating_unlisted.tsv \
	  > $(GATING_CASE_LOG) 2>&1 \
	  || { echo "gating-check-case: FAIL, the check passed without the pass_bx row"; exit 1; }
	@tail -1 $(GATING_CASE_LOG) | grep -qx "GATING CHECK FAIL" \
	  && grep -Eq '^ +registers .*u_search\.u_sequencer\.pass_bx( |$$)' $(GATING_CASE_LOG) \
	  || { echo "gating-check-case: FAIL, the check failed without naming pass_bx"; cat $(GATING_CASE_LOG); exit 1; }
	@echo "gating-check-case: the check failed on the unlisted pass_bx group, as expected"

.PHONY: gating-report gating-cases gating-check gating-check-case
