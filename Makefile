# MCRS block

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth

# The bench runs from a copy of the locked tb/ with tests/bench/tb.patch applied.
BENCH_COPY := build/tb
DESIGN_JSON := $(BENCH_COPY)/design.json

include tools/synth.mk
include tools/bench.mk
include tools/signoff.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/handoff.mk

.PHONY: model check signoff

# Copy the locked testbench and patch the copy
$(DESIGN_JSON): design.json tests/bench/tb.patch scripts/bench_design.py $(wildcard tb/*.sv tb/models/*.v)
	rm -rf $(BENCH_COPY)/tb
	mkdir -p $(BENCH_COPY)
	cp -r tb $(BENCH_COPY)/
	cd $(BENCH_COPY) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/tests/bench/tb.patch
	python3 scripts/bench_design.py --design design.json --copy $(BENCH_COPY) --output $@

bench bench-all bench-cases sweep sweep-cases signoff-run function-checks early: $(DESIGN_JSON)

model:
	$(MAKE) -C model

# Run CI as two chains side by side, the bench checks beside the layout from
# synthesis to the placed checks. Every step runs even after a failure, and
# the target fails if any did. Each step's output goes to its own log under
# build/ci, printed whole when the step ends, so that the chains do not mix.
# The bench chain's runs are held to FUNCTION_JOBS cores, as the layout chain
# takes the rest of the machine.
BENCH_CHAIN ?= function-checks bench-all bench-cases
LAYOUT_CHAIN ?= synth place eq-placed early floorplan-check
CHECK_DIR := build/ci

check:
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR) $(SYNTH_DIR); \
	chain() { \
	  name=$$1; settings=$$2; shift 2; \
	  for step in "$$@"; do \
	    log=$(CHECK_DIR)/$$name-$$step.log; start=$$SECONDS; \
	    { flock 9; echo "== $$name: $$step started"; } 9> $(CHECK_DIR)/print.lock; \
	    if $(MAKE) --no-print-directory $$step $$settings > $$log 2>&1; then result=passed; else result=FAILED; fi; \
	    seconds=$$((SECONDS - start)); \
	    { flock 9; \
	      echo "== $$name: $$step output"; cat $$log; \
	      echo "== $$name: $$step $$result in $$seconds s"; \
	      echo "$$name $$step $$result $$seconds" >> $(CHECK_DIR)/results; } 9> $(CHECK_DIR)/print.lock; \
	  done; \
	}; \
	start=$$SECONDS; \
	chain bench "ALL_RUNS_JOBS=$(FUNCTION_JOBS)" $(BENCH_CHAIN) & \
	chain layout "" $(LAYOUT_CHAIN) & \
	wait; \
	echo "== make check: both chains ended in $$((SECONDS - start)) s"; \
	touch $(CHECK_DIR)/results; \
	printf '%-8s %-20s %-7s %s\n' chain step result seconds; \
	while read -r name step result seconds; do \
	  printf '%-8s %-20s %-7s %s\n' $$name $$step $$result $$seconds; \
	done < $(CHECK_DIR)/results; \
	total=$(words $(BENCH_CHAIN) $(LAYOUT_CHAIN)); \
	passed=$$(grep -c ' passed ' $(CHECK_DIR)/results || true); \
	echo "$$passed passed, $$((total - passed)) failed" | tee $(SYNTH_DIR)/check_summary.txt; \
	test $$passed -eq $$total

# The range plan of the load sweep, as make signoff runs it
.PHONY: sweep-range
sweep-range:
	$(MAKE) --no-print-directory sweep SWEEP_PLAN=range

# Build the block to GDS, run the sign-off and the project's own checks on it,
# and build its hand-off views. Every step runs even after a failure, and the
# target fails if any did.
SIGNOFF_STEPS := signoff-run breakdown breakdown-cases bench-all bench-cases clock-report clock-report-cases own-checks floorplan-check sweep-range sweep-cases handoff abstract-pins \
  abstract-pins-cases handoff-check

signoff: final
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

# The abstract's pins must equal those of release 1.0, whose table
# scripts/lef_pins.py wrote from its hand-off.
ABSTRACT_PINS := signoff/abstract_pins_1_0.txt
ABSTRACT_LEF ?= build/handoff/lef/mcrs.lef
.PHONY: abstract-pins abstract-pins-cases
abstract-pins:
	python3 scripts/lef_pins.py compare $(ABSTRACT_PINS) $(ABSTRACT_LEF)

# A pin moved by 0.1 um must fail the comparison.
abstract-pins-cases:
	@mkdir -p build/handoff_work/cases
	python3 tests/cases/abstract_pin_moved/edit.py $(ABSTRACT_LEF) build/handoff_work/cases/moved.lef
	@if python3 scripts/lef_pins.py compare $(ABSTRACT_PINS) build/handoff_work/cases/moved.lef \
	    > build/handoff_work/cases/moved.log 2>&1; then \
	  echo "FAIL  tests/cases/abstract_pin_moved passed the comparison"; exit 1; \
	fi
	@grep -qF -f tests/cases/abstract_pin_moved/expect build/handoff_work/cases/moved.log || \
	  { cat build/handoff_work/cases/moved.log; echo "FAIL  tests/cases/abstract_pin_moved failed for another reason"; exit 1; }
	@echo "tests/cases/abstract_pin_moved failed as expected: $$(tail -1 build/handoff_work/cases/moved.log)"

# Picture of the routed layout for the README, as the flow's picture step
# draws it, reduced to 1,200 pixels across
.PHONY: doc-picture
doc-picture: build/layout/6_final.png
	convert build/layout/6_final.png -resize 1200x -colors 64 doc/images/mcrs_2_6_routed.png

# Area and power breakdown of a built block and its sign-off run
BREAKDOWN_BUILD ?= build
BREAKDOWN_SIGNOFF ?= $(BREAKDOWN_BUILD)/signoff/mcrs
BREAKDOWN_OUT ?= build/breakdown.rst
BREAKDOWN_CASES ?= build/breakdown_cases
.PHONY: breakdown breakdown-cases
breakdown:
	python3 scripts/breakdown.py $(BREAKDOWN_BUILD) $(BREAKDOWN_SIGNOFF) --output $(BREAKDOWN_OUT)

# Each case edits a copy of one sign-off file, beside links to the others,
# and the breakdown must then fail with the message in its expect file.
BREAKDOWN_FILES := power/instances.tsv power/clocks.log activity/activity.tcl report.json
breakdown-cases:
	@for case in tests/cases/breakdown_*; do \
	  work=$(BREAKDOWN_CASES)/$$(basename $$case); \
	  echo "running the breakdown on $$case, which must fail"; \
	  rm -rf $$work && mkdir -p $$work/power $$work/activity; \
	  for file in $(BREAKDOWN_FILES); do \
	    ln -s "$$(cd $(BREAKDOWN_SIGNOFF) && pwd)/$$file" $$work/$$file; \
	  done; \
	  python3 $$case/edit.py $(BREAKDOWN_SIGNOFF) $$work; \
	  if python3 scripts/breakdown.py $(BREAKDOWN_BUILD) $$work --output $$work/breakdown.rst \
	    > $$work/check.log 2>&1; then \
	    echo "FAIL  $$case passed the breakdown"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expect $$work/check.log; then \
	    tail -5 $$work/check.log; \
	    echo "FAIL  $$case failed for another reason than: $$(cat $$case/expect)"; exit 1; \
	  fi; \
	  echo "$$case failed as expected: $$(grep -m1 '^FAIL' $$work/check.log)"; \
	done
