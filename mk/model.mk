# ============================================================================
# model.mk : Murphi models of the reference memory
# ============================================================================

MODEL_DIR      ?= build/model
MODEL_THREADS  ?= 4
MODEL_SECONDS  ?= 300
MODEL_NAMES    := refmem_protocol refmem_pipeline
MODEL_FAULTS   ?= $(sort $(wildcard tests/cases/refmem_*.patch))

.PHONY: model model-check model-faults

# ----------------------------------------------------------------------------
# Models, each must finish without an error, deadlock or time-out
# ----------------------------------------------------------------------------
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR)/%.pass: models/%.m mk/model.mk | needs
	@rm -f $@
	@$(MAKE) --no-print-directory model-check MODEL=$*
	@touch $@

# ----------------------------------------------------------------------------
# One model, for example: make model-check MODEL=refmem_pipeline
# ----------------------------------------------------------------------------
# The model is generated, compiled and run afresh every time, so a changed
# source is never judged by an older binary. An error found prints one line
# "model: NAME FAILED: " with the violated invariant or error message.
MODEL        ?= refmem_protocol
MODEL_SOURCE ?= models/$(MODEL).m
MODEL_WORK   ?= $(MODEL_DIR)/check/$(MODEL)

model-check:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@test -f $(MODEL_SOURCE) || { echo "model: no source $(MODEL_SOURCE)"; exit 1; }
	@rm -rf $(MODEL_WORK)
	@mkdir -p $(MODEL_WORK)
	@rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_WORK)/$(MODEL).c $(MODEL_SOURCE) \
	  || { echo "model: $(MODEL) does not translate"; exit 1; }
	@cc -O2 -mcx16 -o $(MODEL_WORK)/$(MODEL) $(MODEL_WORK)/$(MODEL).c -lpthread \
	  || { echo "model: $(MODEL) does not compile"; exit 1; }
	@timeout $(MODEL_SECONDS) $(MODEL_WORK)/$(MODEL) > $(MODEL_WORK)/$(MODEL).log 2>&1; \
	status=$$?; \
	log=$(MODEL_WORK)/$(MODEL).log; \
	if [ $$status -eq 0 ] && grep -q "No error found" $$log; then \
	  echo "model: $(MODEL) passed, $$(grep 'states, ' $$log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	elif [ $$status -eq 1 ] && grep -q "error(s) found" $$log; then \
	  echo "model: $(MODEL) FAILED: $$(grep -m 1 -A 2 'error trace for' $$log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  exit 1; \
	else \
	  echo "model: $(MODEL) gave no verdict (exit $$status), see $$log"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# Known faults, each must be found
# ----------------------------------------------------------------------------
# Every patch tests/cases/refmem_*.patch puts one fault into a copy of the
# models and names the error that the model must report. The sign-off
# configuration plants the same patches and runs the same check.
model-faults: needs
	@test -n "$(MODEL_FAULTS)" || { echo "model: no fault patches found"; exit 1; }
	@status=0; \
	for case in $(MODEL_FAULTS); do \
	  name=$$(basename $$case .patch); \
	  model=$$(sed -n '/^--- /q; s/.*caught by model \([a-z_]*\): .*/\1/p' $$case); \
	  error=$$(sed -n '/^--- /q; s/.*caught by model [a-z_]*: //p' $$case); \
	  dir=$(MODEL_DIR)/faults/$$name; \
	  if [ -z "$$model" ] || [ -z "$$error" ]; then echo "model: $$name names no model and error"; status=1; continue; fi; \
	  rm -rf $$dir; mkdir -p $$dir/models; cp models/*.m $$dir/models/; \
	  patch -p1 --fuzz=0 -d $$dir < $$case > $$dir/patch.log 2>&1 \
	    || { echo "model: $$name patch does not apply, see $$dir/patch.log"; status=1; continue; }; \
	  said=$$($(MAKE) --no-print-directory model-check MODEL=$$model MODEL_SOURCE=$$dir/models/$$model.m \
	          MODEL_WORK=$$dir/check 2>&1 | grep '^model: ' | tail -n 1); \
	  if [ "$$said" = "model: $$model FAILED: $$error" ]; then echo "model: $$name found: $$error"; \
	  else echo "model: $$name NOT FOUND: $$said"; status=1; fi; \
	done; exit $$status
