# ============================================================================
# bench.mk : build and run the top-level testbench
# ============================================================================

LANES      ?= 4
ifeq ($(LANES),4)
BENCH_DIR  ?= build/bench
else
BENCH_DIR  ?= build/bench_lanes$(LANES)
endif
TEST       ?= workload
PLUSARGS   ?=
PERIOD_NS  ?= 1
THREADS    ?= 4
CELL_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RUNS := workload coding search16 strobes newctu limits commit \
              core_reset ring_reset backpressure malformed random

RTL_FILES   := rtl/citrine_pkg.sv $(filter-out rtl/citrine_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := tb/models/fakeram_256x64.sv $(CELL_MODEL) $(sort $(wildcard model/*.sv)) \
               $(sort $(wildcard tb/tb_*.sv)) tb/citrine_ibc_tb.sv
BENCH_BIN   := $(BENCH_DIR)/obj/Vcitrine_ibc_tb

.PHONY: bench bench-all bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) mk/bench.mk
	@test -f $(CELL_MODEL) || { echo "missing cell model $(CELL_MODEL)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --top-module citrine_ibc_tb --timescale 1ns/1ps -j $(THREADS) -DCITRINE_LANES=$(LANES) \
	  --Mdir $(BENCH_DIR)/obj $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# one run, for example: make bench TEST=strobes
# Another lane count builds in its own folder: make bench-all LANES=6
bench: $(BENCH_BIN)
	$(BENCH_BIN) +test=$(TEST) +lanes=$(LANES) $(PLUSARGS) +period_ns=$(PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
	@grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -1 | grep -qx "BENCH PASS"

# every run, each with its own log; fails if any run fails
# The simulator's own closing lines start with "- " and are skipped.
bench-all: $(BENCH_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BIN) +test=$$run +lanes=$(LANES) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  printf "%-14s %s  %s\n" $$run "$$verdict" "$$(grep -h '^SUMMARY\|^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Known faults, each must fail its run
# ----------------------------------------------------------------------------
# Each patch tests/cases/bench_fault_*.patch breaks the RTL and names the
# run that must fail on it. The sign-off configuration plants the same
# patches. Fault builds skip C++ optimization because one run is short, and
# assertions are off so that the bench's own checks decide.
FAULT_DIR    ?= build/cover/faults
BENCH_FAULTS ?= $(sort $(wildcard tests/cases/bench_fault_*.patch))

.PHONY: bench-faults

bench-faults:
	@test -n "$(BENCH_FAULTS)" || { echo "bench: no fault patches found"; exit 1; }
	@status=0; \
	for case in $(BENCH_FAULTS); do \
	  name=$$(basename $$case .patch); \
	  run=$$(sed -n '/^--- /q; s/.*test=\([a-z0-9_]*\).*/\1/p' $$case | head -n 1); \
	  dir=$(FAULT_DIR)/$$name; \
	  if [ -z "$$run" ]; then echo "$$name: no run named"; status=1; continue; fi; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  patch -p1 --fuzz=0 -d $$dir < $$case > $$dir/patch.log 2>&1 \
	    || { echo "$$name: patch does not apply, see $$dir/patch.log"; status=1; continue; }; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module citrine_ibc_tb --timescale 1ns/1ps -j $(THREADS) -DCITRINE_LANES=$(LANES) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $$dir/obj $(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES)) $(BENCH_FILES) > $$dir/build.log 2>&1 \
	    || { echo "$$name: build failed, see $$dir/build.log"; status=1; continue; }; \
	  timeout 120 $$dir/obj/Vcitrine_ibc_tb +test=$$run +lanes=$(LANES) +period_ns=$(PERIOD_NS) \
	    +verilator+noassert > $$dir/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $$dir/$$run.log | tail -1); \
	  if [ "$$verdict" = "BENCH PASS" ]; then echo "$$name: not found by test=$$run"; status=1; \
	  else echo "$$name: found by test=$$run ($$(grep -c '^ERROR' $$dir/$$run.log) errors)"; fi; \
	done; exit $$status
