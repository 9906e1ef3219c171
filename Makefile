# MCRS block

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

include tools/synth.mk
include tools/bench.mk
include tools/signoff.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/eco.mk
-include tools/load_fix.mk

.PHONY: model check signoff

model:
	$(MAKE) -C model

# Run the CI sequence. Every step runs even after a failure, so that the log
# shows each one, and the target fails if any did.
CHECK_STEPS := function-checks load-fix-bench synth place eq-placed early floorplan-check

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

# Rebuild to GDS, run the whole sign-off and the project's own checks, and
# build the hand-off views. Every step runs even after a failure, and the
# target fails if any did.
SIGNOFF_STEPS := release-def-check signoff-run clock-report own-checks floorplan-check handoff handoff-check \
  eco-bench eco-signoff-run eco-clock-report eco-own-checks eco-floorplan-check eco-handoff eco-handoff-check \
  eco-cases load-fix-bench load-fix-sweep load-fix-signoff-run load-fix-clock-report load-fix-own-checks \
  load-fix-floorplan-check load-fix-handoff load-fix-handoff-check load-fix-cases

signoff: final eco load-fix
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$step FAILED"; \
	  fi; \
	done; \
	echo "make signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	test $$failed -eq 0

# Pin table of the integration guide, from the abstract of the hand-off
.PHONY: pin-table pin-table-cases
pin-table:
	python3 scripts/lef_pin_table.py build/handoff/lef/mcrs.lef > doc/integration_pins.rst

# A pin off the outline must stop the table.
pin-table-cases:
	@if python3 scripts/lef_pin_table.py tests/cases/lef_pin_inside/mcrs.lef > /dev/null; then \
	  echo "pin table: tests/cases/lef_pin_inside passed"; exit 1; \
	else \
	  echo "pin table: tests/cases/lef_pin_inside failed, as it must"; \
	fi

# The routed DEF of release 1.0 must stay that of its sign-off run, but for
# the header comment, since the time-load ECO starts from it.
RELEASE_DEF ?= build/layout/6_final.def
.PHONY: release-def-check release-def-digest
release-def-check:
	@test -f $(RELEASE_DEF) || { echo "no routed DEF $(RELEASE_DEF)"; exit 1; }
	@if grep -v '^#' $(RELEASE_DEF) | sha256sum | cut -d' ' -f1 | cmp -s - <(grep -v '^#' runs/07_routed_def.sha256); then \
	  echo "PASS  $(RELEASE_DEF) equals the routed DEF of release 1.0 but for its header"; \
	else \
	  echo "FAIL  $(RELEASE_DEF) differs from the routed DEF of release 1.0"; exit 1; \
	fi

release-def-digest:
	{ echo "# SHA-256 of the routed DEF of release 1.0 (run 07) without its header comment, written by make release-def-digest"; \
	  grep -v '^#' $(RELEASE_DEF) | sha256sum | cut -d' ' -f1; } > runs/07_routed_def.sha256

# The routed DEF of release 1.1 must stay that of its sign-off run, but for
# the header comment, since the rounds of the load-fix ECO start from it.
TIME_LOAD_DEF ?= build/eco/time_load/layout/6_final.def
.PHONY: time-load-def-check time-load-def-digest
time-load-def-check:
	@test -f $(TIME_LOAD_DEF) || { echo "no routed DEF $(TIME_LOAD_DEF)"; exit 1; }
	@test -s runs/10_routed_def.sha256 || { echo "no digest runs/10_routed_def.sha256"; exit 1; }
	@if grep -v '^#' $(TIME_LOAD_DEF) | sha256sum | cut -d' ' -f1 | cmp -s - <(grep -v '^#' runs/10_routed_def.sha256); then \
	  echo "PASS  $(TIME_LOAD_DEF) equals the routed DEF of release 1.1 but for its header"; \
	else \
	  echo "FAIL  $(TIME_LOAD_DEF) differs from the routed DEF of release 1.1"; exit 1; \
	fi

time-load-def-digest:
	{ echo "# SHA-256 of the routed DEF of release 1.1 (run 10) without its header comment, written by make time-load-def-digest"; \
	  grep -v '^#' $(TIME_LOAD_DEF) | sha256sum | cut -d' ' -f1; } > runs/10_routed_def.sha256
