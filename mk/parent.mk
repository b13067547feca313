# ============================================================================
# parent.mk : parent routing test of the hand-off abstract
# ============================================================================

PARENT_LEF        ?= $(BUILD)/handoff/citrine_ibc.lef
PARENT_WORK       ?= $(BUILD)/parent_route
PARENT_CASES_WORK ?= $(BUILD)/parent_route_cases
PARENT_CASES      := $(sort $(wildcard tests/cases/parent_*.lef))
PARENT_THREADS    ?= $(THREADS)
PARENT_ROUTER      = $(firstword $(ROUTER_SCRIPT))

# Routes a parent around one abstract: $(1) the LEF, $(2) the work folder.
# The router's exit status is left in $$status.
define PARENT_RUN
rm -rf $(2); mkdir -p $(2); \
PARENT_LEF=$(1) PARENT_DIR=$(2) PARENT_THREADS=$(PARENT_THREADS) \
  $(ROUTER_SCRIPT) scripts/parent_route.tcl > $(2)/parent_route.log 2>&1; \
status=$$?
endef

# ----------------------------------------------------------------------------
# Hand-off abstract
# ----------------------------------------------------------------------------
parent-route:
	@command -v $(PARENT_ROUTER) > /dev/null 2>&1 || { echo "parent-route: FAIL, no router '$(PARENT_ROUTER)'"; exit 1; }
	@test -s $(PARENT_LEF) || { echo "parent-route: FAIL, $(PARENT_LEF) is missing"; exit 1; }
	@$(call PARENT_RUN,$(PARENT_LEF),$(PARENT_WORK)); \
	summary=$$(grep '^parent route: \(PASS\|FAIL\)' $(PARENT_WORK)/parent_route.log | tail -1); \
	if [ -z "$$summary" ]; then tail -20 $(PARENT_WORK)/parent_route.log; echo "parent-route: FAIL, no summary line"; exit 1; fi; \
	echo "$$summary"; \
	if [ $$status -ne 0 ] || [ "$${summary#parent route: PASS}" = "$$summary" ]; then \
	  grep '^parent route: \(marker\|net\)' $(PARENT_WORK)/parent_route.log; exit 1; fi

# ----------------------------------------------------------------------------
# Kept abstracts
# ----------------------------------------------------------------------------
# Each case names its outcome on a line '# expect: PASS' or
# '# expect: FAIL TEXT', where TEXT must stand in the failing summary line.
parent-route-cases:
	@command -v $(PARENT_ROUTER) > /dev/null 2>&1 || { echo "parent-route-cases: FAIL, no router '$(PARENT_ROUTER)'"; exit 1; }
	@test -n "$(PARENT_CASES)" || { echo "parent-route-cases: FAIL, no tests/cases/parent_*.lef"; exit 1; }
	@for case in $(PARENT_CASES); do \
	  expect=$$(sed -n 's/^# expect: *//p' $$case | head -1); \
	  if [ -z "$$expect" ]; then echo "$$case: no expect line"; exit 1; fi; \
	  work=$(PARENT_CASES_WORK)/$$(basename $$case .lef); \
	  $(call PARENT_RUN,$$case,$$work); \
	  summary=$$(grep '^parent route: \(PASS\|FAIL\)' $$work/parent_route.log | tail -1); \
	  if [ -z "$$summary" ]; then tail -20 $$work/parent_route.log; echo "$$case: no summary line"; exit 1; fi; \
	  echo "$$summary"; \
	  if [ "$$expect" = PASS ]; then \
	    if [ $$status -ne 0 ] || [ "$${summary#parent route: PASS}" = "$$summary" ]; then \
	      echo "$$case: expected PASS"; exit 1; fi; \
	  elif [ $$status -eq 0 ] || [ "$${summary#parent route: FAIL}" = "$$summary" ] \
	       || ! echo "$$summary" | grep -qF -- "$${expect#FAIL }"; then \
	    echo "$$case: expected a failure with '$${expect#FAIL }'"; exit 1; \
	  fi; \
	done
	@echo "parent-route-cases: every kept abstract gave its expected outcome"

.PHONY: parent-route parent-route-cases
