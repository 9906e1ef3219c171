# Testbench rules

BENCH_DIR ?= build/synth/bench
DESIGN_JSON ?= design.json
design_key = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)

# Run each of the bench's runs in the simulator, with the first clock's period
# added last as sign-off does, and stop at the first that fails.
.PHONY: bench
bench:
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@top='$(call design_key,design["bench"]["top"])'; \
	  period='$(call design_key,design["clocks"][0]["period_ns"])'; \
	  files='$(call design_key,*design["files"]$(comma) *design["bench"]["files"])'; \
	  includes='$(call design_key,*["-I" + folder for folder in design["inc"] + design["bench"]["inc"]])'; \
	  runs='$(call design_key,";".join(design["bench"]["plusargs"]))'; \
	  models=$$(echo tb/models/*.v); \
	  test -n "$$top" -a -n "$$files" -a -n "$$runs" || { echo "$(DESIGN_JSON) lacks the bench"; exit 1; }; \
	  IFS=';'; for run in $$runs; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
	    echo "bench run $$run"; \
	    status=0; IFS=' '; \
	    poppy sim $$files $$models $$includes --top $$top $$run +period_ns=$$period \
	      > "$(BENCH_DIR)/$$name.log" 2>&1 || status=$$?; \
	    last=$$(tail -n 1 "$(BENCH_DIR)/$$name.log"); \
	    echo "  $$last (exit $$status)"; \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$(BENCH_DIR)/$$name.log"; then \
	      echo "bench run $$run failed, log in $(BENCH_DIR)/$$name.log"; exit 1; \
	    fi; \
	  done; \
	  echo "every bench run passed"

# Edge runs of the time-load rules for CI, one run a line in tb/edge_runs.txt.
# Every run is simulated, and the target fails if any failed.
EDGE_RUNS := tb/edge_runs.txt
EDGE_DIR ?= build/synth/edge

.PHONY: bench-edge
bench-edge:
	@test -s $(EDGE_RUNS) || { echo "no edge runs in $(EDGE_RUNS)"; exit 1; }
	@rm -rf $(EDGE_DIR) && mkdir -p $(EDGE_DIR)
	@files='$(call design_key,*design["files"]$(comma) *design["bench"]["files"])'; \
	  top='$(call design_key,design["bench"]["top"])'; \
	  period='$(call design_key,design["clocks"][0]["period_ns"])'; \
	  models=$$(echo tb/models/*.v); failed=0; total=0; \
	  for run in $$(grep -v '^#' $(EDGE_RUNS)); do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
	    total=$$((total + 1)); status=0; start=$$SECONDS; \
	    poppy sim $$files $$models --top $$top $$run +period_ns=$$period > $(EDGE_DIR)/$$name.log 2>&1 || status=$$?; \
	    last=$$(tail -n 1 $(EDGE_DIR)/$$name.log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(EDGE_DIR)/$$name.log; then \
	      echo "PASS  $$run in $$((SECONDS - start)) s"; \
	    else \
	      echo "FAIL  $$run: $$(grep -m1 'BENCH FAIL' $(EDGE_DIR)/$$name.log || echo "$$last"), log in $(EDGE_DIR)/$$name.log"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "edge runs: $$((total - failed)) of $$total passed"; \
	  test $$failed -eq 0

# Sweep of time-load sizes, outside the sign-off bench. A failing kind must
# be listed in signoff/pending as sweep_KIND.
SWEEP_DIR ?= build/synth/sweep
SWEEP_JOBS := 8
SWEEP_BENCH ?=
SWEEP_ARGS ?=

.PHONY: sweep sweep-cases
sweep:
	@files='$(call design_key,*design["files"]$(comma) *design["bench"]["files"])'; \
	  $(if $(SWEEP_BENCH),files=$$(echo "$$files" | sed 's#[^ ]*/mcrs_tb\.sv#$(SWEEP_BENCH)#');) \
	  top='$(call design_key,design["bench"]["top"])'; \
	  period='$(call design_key,design["clocks"][0]["period_ns"])'; \
	  python3 scripts/load_sweep.py --simulate "poppy sim $$files $$(echo tb/models/*.v) --top $$top" \
	    --plusargs "+period_ns=$$period" -j $(SWEEP_JOBS) --out $(SWEEP_DIR) $(SWEEP_ARGS)

# A bench that drops a case's result must fail the sweep.
sweep-cases:
	@mkdir -p build/synth/cases
	python3 tests/cases/sweep_case_missing/edit.py tb/mcrs_tb.sv build/synth/cases/mcrs_tb.sv
	@if $(MAKE) --no-print-directory sweep SWEEP_BENCH=build/synth/cases/mcrs_tb.sv SWEEP_DIR=build/synth/cases/sweep \
	    SWEEP_JOBS=2 SWEEP_ARGS="--kinds waiting_back --from 1 --to 2" > build/synth/cases/sweep.log 2>&1; then \
	  echo "FAIL  tests/cases/sweep_case_missing passed the sweep"; exit 1; \
	fi
	@grep -qF -f tests/cases/sweep_case_missing/expect build/synth/cases/sweep.log || \
	  { tail -5 build/synth/cases/sweep.log; echo "FAIL  tests/cases/sweep_case_missing failed for another reason"; exit 1; }
	@echo "tests/cases/sweep_case_missing failed as expected: $$(grep -m1 -F -f tests/cases/sweep_case_missing/expect build/synth/cases/sweep.log)"
