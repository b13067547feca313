# ============================================================================
# eco_units.mk : unit benches of the patched copy
# ============================================================================

# The search control bench of the patched copy runs on the patched RTL
# (eco-units) and must fail on the RTL of release 1.4 (eco-units-unpatched).
# The lanes and ranker bench takes its rate reference as an input and is not
# patched. Unit runs are short, so C++ optimization is skipped.
ECO_UNITS_DIR    := $(ECO_SRC)/units
ECO_UNITS_TESTS  := throughput clip holes cfgswap passes order age reset rate_ref
ECO_UNITS_SEARCH  = citrine_pkg.sv citrine_clock_gate.sv citrine_search.sv search_clip.sv search_command.sv \
                    search_issue.sv search_original.sv search_plan.sv search_sequencer.sv

# Known misses, each listed with its cause. The reset run of release 1.4
# holds row 0 of its first original for two accepting edges, because
# org_ready is high on the edge that ends the reset, and then finds the
# sub-block shifted by one row. It fails on both RTL versions.
ECO_UNITS_MISSES := reset

# $(call ECO_UNITS_BUILD,RTL_DIR,OUT_DIR)
ECO_UNITS_BUILD = mkdir -p $(2) && \
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --top-module search_tb --timescale 1ns/1ps -j $(THREADS) \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir $(2)/obj $(addprefix $(1)/,$(ECO_UNITS_SEARCH)) $(CELL_MODEL) $(ECO_SRC)/tb/unit/search_tb.sv \
    > $(2)/build.log 2>&1 || { tail -40 $(2)/build.log; exit 1; }

# $(call ECO_UNITS_RUN,OUT_DIR): one line a run, fails on a miss not listed
ECO_UNITS_RUN = status=0; \
  for run in $(ECO_UNITS_TESTS); do \
    timeout 60 $(1)/obj/Vsearch_tb +test=$$run > $(1)/$$run.log 2>&1; \
    verdict=$$(grep -v '^- ' $(1)/$$run.log | tail -1); \
    listed=$$(echo " $(ECO_UNITS_MISSES) " | grep -c " $$run "); \
    if [ "$$verdict" = "BENCH PASS" ]; then \
      printf "search_tb %-10s %s\n" $$run "$$verdict"; \
      if [ $$listed -ne 0 ]; then echo "search_tb $$run passes and is still listed as a miss"; status=1; fi; \
    elif [ $$listed -ne 0 ]; then \
      printf "search_tb %-10s %s (listed miss)\n" $$run "$$verdict"; \
    else \
      printf "search_tb %-10s %s\n" $$run "$$verdict"; grep -m 3 '^ERROR' $(1)/$$run.log; status=1; \
    fi; \
  done

eco-units: $(ECO_SRC_DONE)
	@test -f $(CELL_MODEL) || { echo "missing cell model $(CELL_MODEL)"; exit 1; }
	@$(call ECO_UNITS_BUILD,$(ECO_SRC)/rtl,$(ECO_UNITS_DIR)/patched)
	@$(call ECO_UNITS_RUN,$(ECO_UNITS_DIR)/patched); exit $$status

eco-units-unpatched: $(ECO_SRC_DONE)
	@test -f $(CELL_MODEL) || { echo "missing cell model $(CELL_MODEL)"; exit 1; }
	@$(call ECO_UNITS_BUILD,rtl,$(ECO_UNITS_DIR)/unpatched)
	@$(call ECO_UNITS_RUN,$(ECO_UNITS_DIR)/unpatched) > $(ECO_UNITS_DIR)/unpatched/runs.txt; \
	cat $(ECO_UNITS_DIR)/unpatched/runs.txt; \
	if [ $$status -eq 0 ]; then echo "eco-units-unpatched: the patched unit bench passed on the RTL of release 1.4"; exit 1; fi
	@echo "eco-units-unpatched: the patched unit bench failed on the RTL of release 1.4, as required"

.PHONY: eco-units eco-units-unpatched
