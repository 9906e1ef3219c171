# MCRS block

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

include tools/synth.mk
include tools/bench.mk
include tools/signoff.mk
-include tools/layout.mk
-include tools/checks.mk

.PHONY: model check signoff

model:
	$(MAKE) -C model

# Run the CI sequence. Every step runs even after a failure, so that the log
# shows each one, and the target fails if any did.
CHECK_STEPS := function-checks synth place eq-placed early floorplan-check

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "== $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "== $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	mkdir -p $(SYNTH_DIR); \
	echo "$$passed passed, $$failed failed" | tee $(SYNTH_DIR)/check_summary.txt; \
	test $$failed -eq 0

# Rebuild to GDS and run the whole sign-off
# Every step runs even after a failure, and the target fails if any did.
SIGNOFF_STEPS := signoff-run clock-report own-checks

signoff: final
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step FAILED"; }; \
	done; \
	test $$failed -eq 0
