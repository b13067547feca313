# ============================================================================
# verify.mk : equivalence, reset X check and scan shift
# ============================================================================

include tools/equiv.mk
include tools/sim_reset.mk

VERIFY_DIR   ?= build/verify
SEED         ?= 1
FLOW_RESULTS ?= build/flow/results/asap7/citrine_ibc/base

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has simulation models for RVT cells only. Wrappers built at run
# time give each of them its LVT and SLVT name, and nothing of the kit is
# copied.
KIT_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS    := $(addprefix $(KIT_MODEL_DIR)/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v \
                   asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
VT_WRAPPERS   := $(VERIFY_DIR)/cells/asap7_vt_wrappers.v
GATE_MODELS    = $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v $(VT_WRAPPERS)

define VT_WRAPPER_AWK
/^module [A-Za-z0-9_]+_ASAP7_75t_R *;/ {
  base = $$2
  sub(/_R *;.*$$/, "", base)
  printf "module %s_L;\nendmodule\n\nmodule %s_SL;\nendmodule\n\n", base, base
  next
}
/^module [A-Za-z0-9_]+_ASAP7_75t_R *\(/ {
  cell = $$2
  sub(/\(.*/, "", cell)
  ports = $$0
  sub(/^[^(]*\(/, "", ports)
  sub(/\).*$$/, "", ports)
  declarations = ""
  inside = 1
  next
}
inside && /^[ \t]*(input|output)[ \t]/ {
  line = $$0
  sub(/^[ \t]+/, "", line)
  declarations = declarations "  " line "\n"
  next
}
inside && /^endmodule/ {
  base = cell
  sub(/_R$$/, "", base)
  count = split(ports, names, /[ ,]+/)
  connections = ""
  for (position = 1; position <= count; position++) {
    if (names[position] == "") continue
    connections = connections (connections == "" ? "" : ", ") "." names[position] "(" names[position] ")"
  }
  printf "module %s_L (%s);\n%s  %s u_cell (%s);\nendmodule\n\n", base, ports, declarations, cell, connections
  printf "module %s_SL (%s);\n%s  %s u_cell (%s);\nendmodule\n\n", base, ports, declarations, cell, connections
  inside = 0
}
endef
export VT_WRAPPER_AWK

$(VT_WRAPPERS): $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v mk/verify.mk
	mkdir -p $(@D)
	awk "$$VT_WRAPPER_AWK" $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Reset X check
# ----------------------------------------------------------------------------
# With XCHECK_NETLIST set, the netlist stands in for the RTL. XCHECK_REPLACE
# swaps RTL files for others, as RTL_FILE=OTHER_FILE pairs.
XCHECK_DIR     ?= $(VERIFY_DIR)/xcheck
XCHECK_NETLIST ?=
XCHECK_REPLACE ?=

# $(call XCHECK_RUN,FOLDER,NETLIST,REPLACEMENTS)
XCHECK_RUN = mkdir -p $(1) && tclsh scripts/reset_xcheck.tcl -dir $(1) \
             -netlist "$(2)" -replace "$(3)" \
             -cells "$(if $(2),$(GATE_MODELS),$(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v)" \
             -gate_options "$(if $(2),$(SIM_GATE_OPTIONS))" \
             -run "$(call SIM_RUN,$(1)/files.f,reset_xcheck_tb,$(SEED))"

reset-xcheck: $(if $(XCHECK_NETLIST),$(VT_WRAPPERS))
	$(call XCHECK_RUN,$(XCHECK_DIR),$(XCHECK_NETLIST),$(XCHECK_REPLACE))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
SCAN_DIR     ?= $(VERIFY_DIR)/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_3_place_gp.v
SCAN_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.txt

# $(call SCAN_RUN,FOLDER,NETLIST,CHAINS)
SCAN_RUN = mkdir -p $(1) && tclsh scripts/scan_shift.tcl -dir $(1) \
           -netlist $(2) -chains $(3) \
           -cells "$(GATE_MODELS)" -gate_options "$(SIM_GATE_OPTIONS)" \
           -run "$(call SIM_RUN,$(1)/files.f,scan_shift_tb,$(SEED))"

scan-shift: $(VT_WRAPPERS)
	$(call SCAN_RUN,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_CHAINS))

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------
# The routed netlist is proven equal to the RTL on every compare point, from
# both resets held together: from any power-up the checker finds no relation
# between the registers of the RTL of release 1.4 and the routed netlist and
# gives no answer. The synthesized netlist is proven equal to the RTL as well, and the routed one
# to it register by register, which is a second chain. Two bad copies of the
# routed netlist must fail: with cmd_ready and org_ready crossed, the RTL
# proof must find it different, and with one cell of lane 0's adder tree
# inverted, the register proof must part it from the synthesized netlist at
# lane 0's partial sums alone, with the changed cell among the suspects.
EQUIV_FINAL_DIR ?= $(VERIFY_DIR)/equiv_final
ROUTED_NETLIST  := $(FLOW_RESULTS)/6_final.v
LANE_PARTIALS   := ^u_rate\.g_lane\[0\]\.u_lane\.partial\[

# The stages of synthesis guide the search of every proof here. The checker
# believes nothing in them, so the claims stay as they are.
equiv-final: EQUIV_HINTS = $(SYNTH_DIR)/stages
equiv-final: $(FLOW_RESULTS)/6_final.def $(SYNTH_NETLIST)
	$(call EQUIV_RUN_RESET,$(ROUTED_NETLIST),$(EQUIV_FINAL_DIR)/rtl)
	$(call EQUIV_RUN,$(SYNTH_NETLIST),$(EQUIV_FINAL_DIR)/synthesis_rtl)
	$(call EQUIV_PAIRED,$(SYNTH_NETLIST),$(ROUTED_NETLIST),$(EQUIV_FINAL_DIR)/synthesis)
	mkdir -p $(EQUIV_FINAL_DIR)/case
	sed -f tests/cases/equiv_swapped_ready.sed $(ROUTED_NETLIST) > $(EQUIV_FINAL_DIR)/case/swapped_ready.v
	! cmp -s $(ROUTED_NETLIST) $(EQUIV_FINAL_DIR)/case/swapped_ready.v
	! { $(call EQUIV_RUN_RESET,$(EQUIV_FINAL_DIR)/case/swapped_ready.v,$(EQUIV_FINAL_DIR)/case/ready); }
	grep -qx different $(EQUIV_FINAL_DIR)/case/ready/outcome.txt
	python3 tests/cases/equiv_lane_adder.py $(ROUTED_NETLIST) $(EQUIV_FINAL_DIR)/case/lane_adder.v \
	  > $(EQUIV_FINAL_DIR)/case/changed.txt
	! { $(call EQUIV_PAIRED,$(SYNTH_NETLIST),$(EQUIV_FINAL_DIR)/case/lane_adder.v,$(EQUIV_FINAL_DIR)/case/proof); }
	grep -qx "registers differ" $(EQUIV_FINAL_DIR)/case/proof/outcome.txt
	grep -qxF "$$(cut -d: -f1 $(EQUIV_FINAL_DIR)/case/changed.txt | sed 's/^\\//')" $(EQUIV_FINAL_DIR)/case/proof/suspects.txt
	grep -q '$(LANE_PARTIALS)' $(EQUIV_FINAL_DIR)/case/proof/differ.txt
	! grep -v '$(LANE_PARTIALS)' $(EQUIV_FINAL_DIR)/case/proof/differ.txt
	@echo "equiv-final: routed netlist equal to the RTL, synthesized netlist equal to the RTL, routed equal to synthesized register by register"
	@echo "equiv-final: crossed ready outputs found different; the lane adder case parted at $$(wc -l < $(EQUIV_FINAL_DIR)/case/proof/differ.txt) partial sum inputs of lane 0, changed cell $$(cut -d: -f1 $(EQUIV_FINAL_DIR)/case/changed.txt)"

# ----------------------------------------------------------------------------
# Equivalence of the RTL with the frozen RTL
# ----------------------------------------------------------------------------
# The RTL of the checkout, lowered to generic gates ahead of gate-level
# optimisation and mapping, is proven equal at every output to the RTL frozen
# at RTL_FREEZE, which git takes from the clone. In the bad case the lambda working register of the
# ring sits behind a clock gate whose enable comes a ring_clk cycle late, and
# the proof must find it different, not merely fail to answer.
RTL_FREEZE    ?= 9cf9b59
EQUIV_RTL_DIR ?= $(VERIFY_DIR)/equiv_rtl
RTL_GOLDEN    := $(EQUIV_RTL_DIR)/golden/rtl
RTL_LATE_CASE := tests/cases/equiv_rtl_late_enable.patch

equiv-rtl-golden:
	@git cat-file -e '$(RTL_FREEZE)^{commit}' 2>/dev/null \
	  || { echo "equiv-rtl: commit $(RTL_FREEZE) of the frozen RTL is not in this clone, fetch it first"; exit 1; }
	rm -rf $(EQUIV_RTL_DIR)/golden
	mkdir -p $(EQUIV_RTL_DIR)/golden
	git archive $(RTL_FREEZE) rtl | tar -x -C $(EQUIV_RTL_DIR)/golden

equiv-rtl: equiv-rtl-golden views
	$(call EQUIV_RTL,$(RTL_GOLDEN),rtl,$(EQUIV_RTL_DIR)/proof)
	@$(MAKE) --no-print-directory equiv-rtl-case
	@echo "equiv-rtl: the RTL is equal to the RTL of $(RTL_FREEZE) at every output, and the late enable case was found different"

equiv-rtl-case: equiv-rtl-golden views
	rm -rf $(EQUIV_RTL_DIR)/case
	mkdir -p $(EQUIV_RTL_DIR)/case
	cp -r rtl $(EQUIV_RTL_DIR)/case/
	patch -p1 --fuzz=0 -d $(EQUIV_RTL_DIR)/case < $(RTL_LATE_CASE) > $(EQUIV_RTL_DIR)/case/patch.log 2>&1 \
	  || { echo "equiv-rtl-case: $(RTL_LATE_CASE) does not apply, see $(EQUIV_RTL_DIR)/case/patch.log"; exit 1; }
	! { $(call EQUIV_RTL,$(RTL_GOLDEN),$(EQUIV_RTL_DIR)/case/rtl,$(EQUIV_RTL_DIR)/case/proof); }
	@grep -qx different $(EQUIV_RTL_DIR)/case/proof/outcome.txt \
	  || { echo "equiv-rtl-case: expected the proof to find a difference, it ended as $$(cat $(EQUIV_RTL_DIR)/case/proof/outcome.txt)"; exit 1; }
	@echo "equiv-rtl-case: the late enable was found different"

# ----------------------------------------------------------------------------
# Kept bad inputs
# ----------------------------------------------------------------------------
# Each check is run on its bad input from tests/cases and must fail there,
# and for the reason that the input was made for.
CASES_DIR ?= $(VERIFY_DIR)/cases

verify-cases: $(SYNTH_NETLIST) $(VT_WRAPPERS)
	mkdir -p $(CASES_DIR)
	sed -f tests/cases/equiv_swapped_ready.sed $(SYNTH_NETLIST) > $(CASES_DIR)/equiv_swapped_ready.v
	! { $(call EQUIV_RUN,$(CASES_DIR)/equiv_swapped_ready.v,$(CASES_DIR)/equiv); }
	grep -qx different $(CASES_DIR)/equiv/outcome.txt
	! { $(call XCHECK_RUN,$(CASES_DIR)/xcheck,,rtl/search_command.sv=tests/cases/xcheck_search_command.sv); }
	grep -Eq '^cmd_ready +never' $(CASES_DIR)/xcheck/reset_xcheck.log
	tclsh tests/cases/scan_swapped_si.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CASES_DIR)/scan_swapped_si.v
	! { $(call SCAN_RUN,$(CASES_DIR)/scan,$(CASES_DIR)/scan_swapped_si.v,$(SCAN_CHAINS)); }
	grep -q 'SCAN FAIL: 1 of 8 chains' $(CASES_DIR)/scan/scan_shift.log
	@echo "verify-cases: 3 bad inputs, each failed as expected"

.PHONY: reset-xcheck scan-shift verify-cases equiv-final equiv-rtl equiv-rtl-golden equiv-rtl-case
