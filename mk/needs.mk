# ============================================================================
# needs.mk : programs of the sign-off that a new machine may lack
# ============================================================================
# The protocol models (mk/model.mk), and with them six items of the sign-off
# fault check, need the program rumur from the Debian package of that name,
# which a new machine of the project's kind does not have. make signoff runs
# this step first and stops at once if it fails, since a run without the
# program fails those items only at its end.
#
# NEEDS lists COMMAND:PACKAGE pairs. A command missing from PATH is installed
# from its Debian package with apt-get, as root or through sudo without a
# password (NEEDS_INSTALL=0 only reports). A command still missing afterwards
# fails the step, with the package to install.
NEEDS         ?= rumur:rumur
NEEDS_INSTALL ?= 1
NEEDS_DIR     ?= build/needs

.PHONY: needs needs-case

needs:
	@mkdir -p $(NEEDS_DIR); \
	status=0; \
	for pair in $(NEEDS); do \
	  cmd=$${pair%%:*}; pkg=$${pair#*:}; \
	  if command -v $$cmd > /dev/null 2>&1; then echo "needs: $$cmd present ($$(command -v $$cmd))"; continue; fi; \
	  log=$(NEEDS_DIR)/apt-$$pkg.log; rm -f $$log; \
	  if [ "$(NEEDS_INSTALL)" != 1 ]; then \
	    echo "needs: $$cmd missing, not installed (NEEDS_INSTALL=$(NEEDS_INSTALL))"; \
	  elif ! command -v apt-get > /dev/null 2>&1; then \
	    echo "needs: $$cmd missing, and this machine has no apt-get"; \
	  else \
	    if [ "$$(id -u)" = 0 ]; then as=""; \
	    elif command -v sudo > /dev/null 2>&1 && sudo -n true 2> /dev/null; then as="sudo -n"; \
	    else as=none; fi; \
	    if [ "$$as" = none ]; then \
	      echo "needs: $$cmd missing, and apt-get needs root (or sudo without a password)"; \
	    else \
	      echo "needs: $$cmd missing, installing the Debian package $$pkg (log $$log)"; \
	      $$as env DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $$pkg > $$log 2>&1 \
	        || { $$as apt-get update -qq && $$as env DEBIAN_FRONTEND=noninteractive apt-get install -y -qq $$pkg; } >> $$log 2>&1 \
	        || tail -n 5 $$log; \
	    fi; \
	  fi; \
	  if command -v $$cmd > /dev/null 2>&1; then echo "needs: $$cmd installed ($$(command -v $$cmd))"; \
	  else echo "needs: FAIL, $$cmd is missing: install the Debian package $$pkg (apt-get install $$pkg)"; status=1; fi; \
	done; \
	exit $$status

# The step must fail on a program that no package gives
needs-case:
	@mkdir -p $(NEEDS_DIR)
	@if $(MAKE) --no-print-directory needs NEEDS=citrine-ibc-no-such-command:citrine-ibc-no-such-package \
	      NEEDS_DIR=$(NEEDS_DIR)/case > $(NEEDS_DIR)/case.log 2>&1 \
	    || ! grep -q '^needs: FAIL, citrine-ibc-no-such-command is missing' $(NEEDS_DIR)/case.log; then \
	  cat $(NEEDS_DIR)/case.log; echo "needs-case: a missing program did not fail the step"; exit 1; \
	fi
	@echo "needs-case: a missing program fails the step, as expected"
