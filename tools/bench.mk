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

# Every run of the bench, one a line in tb/runs.txt, eight side by side, and
# then the runs of tests/bench/runs.txt with the files of tests/bench compiled
# in. A line of that list that starts with a module name runs that module as
# the top. The target fails if any run of either list failed. A list may
# hold no runs but comments.
ALL_RUNS := tb/runs.txt
ADDED_RUNS := tests/bench/runs.txt
ADDED_FILES := tests/bench/mcrs_checks.sv tests/bench/mcrs_tx_cases.sv tests/bench/mcrs_reset_cases.sv \
  tests/bench/mcrs_line_cases.sv tests/bench/mcrs_alloc_cases.sv
ALL_RUNS_DIR ?= build/synth/runs
ALL_RUNS_JOBS := 8

.PHONY: bench-all
bench-all:
	@test -s $(ALL_RUNS) || { echo "no runs in $(ALL_RUNS)"; exit 1; }
	@test -s $(ADDED_RUNS) || { echo "no runs in $(ADDED_RUNS)"; exit 1; }
	@rm -rf $(ALL_RUNS_DIR) && mkdir -p $(ALL_RUNS_DIR)
	@files='$(call design_key,*design["files"]$(comma) *design["bench"]["files"])'; \
	  top='$(call design_key,design["bench"]["top"])'; \
	  period='$(call design_key,design["clocks"][0]["period_ns"])'; \
	  export files top period models="$$(echo tb/models/*.v)" dir=$(ALL_RUNS_DIR); \
	  for list in $(ALL_RUNS) $(ADDED_RUNS); do \
	    if [ $$list = $(ADDED_RUNS) ]; then export added='$(ADDED_FILES)' prefix=added,; else export added= prefix=; fi; \
	    sed -e '/^#/d' -e '/^$$/d' $$list | xargs -P $(ALL_RUNS_JOBS) -I RUN bash -c ' \
	      set -- RUN; run_top=$$top; \
	      if [ "$${1#+}" = "$$1" ]; then run_top=$$1; shift; fi; \
	      name=$$(echo "$$*" | tr -d "+" | tr " =" ",="); status=0; start=$$SECONDS; log=$$dir/$$prefix$$name.log; \
	      poppy sim -D MCRS_TB_INSIDE $$files $$models $$added --top $$run_top "$$@" +period_ns=$$period > $$log 2>&1 || status=$$?; \
	      last=$$(tail -n 1 $$log); \
	      if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "PASS  RUN in $$((SECONDS - start)) s" | tee $$dir/$$prefix$$name.result; \
	      elif grep -q "^bench_$${name#test=}[[:space:]]" signoff/pending; then \
	        echo "MISS  RUN (listed in signoff/pending): $$(grep -m1 "BENCH FAIL" $$log || echo "$$last")" \
	          | tee $$dir/$$prefix$$name.result; \
	      else \
	        echo "FAIL  RUN: $$(grep -m1 "BENCH FAIL" $$log || echo "$$last"), log in $$log" \
	          | tee $$dir/$$prefix$$name.result; \
	      fi'; \
	  done; \
	  total=$$(cat $(ALL_RUNS) $(ADDED_RUNS) | grep -v '^#' | grep -c .); \
	  passed=$$(cat $(ALL_RUNS_DIR)/*.result 2>/dev/null | grep -c '^PASS' || true); \
	  missed=$$(cat $(ALL_RUNS_DIR)/*.result 2>/dev/null | grep -c '^MISS' || true); \
	  echo "bench runs: $$passed of $$total passed, $$missed listed misses"; \
	  test "$$((passed + missed))" -eq "$$total"

# Sweep of time-load sizes, outside the sign-off bench, on the short plan of
# sizes 1 to 300 unless SWEEP_PLAN=range. Each failing size must be listed in
# SWEEP_PENDING as sweep_KIND_SIZE, and each listed size must fail.
SWEEP_DIR ?= build/synth/sweep
SWEEP_JOBS := 8
SWEEP_PLAN ?= short
SWEEP_PENDING ?= signoff/pending
SWEEP_BENCH ?=
SWEEP_ARGS ?=

.PHONY: sweep sweep-cases
sweep:
	@files='$(call design_key,*design["files"]$(comma) *design["bench"]["files"])'; \
	  $(if $(SWEEP_BENCH),files=$$(echo "$$files" | sed 's#[^ ]*/mcrs_tb\.sv#$(SWEEP_BENCH)#');) \
	  top='$(call design_key,design["bench"]["top"])'; \
	  period='$(call design_key,design["clocks"][0]["period_ns"])'; \
	  python3 scripts/load_sweep.py --simulate "poppy sim $$files $$(echo tb/models/*.v) --top $$top" \
	    --plusargs "+period_ns=$$period" --plan $(SWEEP_PLAN) --pending $(SWEEP_PENDING) -j $(SWEEP_JOBS) \
	    --out $(SWEEP_DIR) $(SWEEP_ARGS)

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

# Each bad design must fail its run, by a BENCH FAIL line or by the simulator's
# exit status on a failed assertion: tests/cases/bench_*/case.txt names the
# RTL file that edit.py changes and the run, expect the failure's text. The
# files of tests/bench are compiled in, and a run that starts with a module
# name runs that module as the top.
BENCH_CASES_DIR ?= build/synth/bench_cases

.PHONY: bench-cases
bench-cases:
	@rm -rf $(BENCH_CASES_DIR) && mkdir -p $(BENCH_CASES_DIR)
	@files='$(call design_key,*design["files"]$(comma) *design["bench"]["files"])'; \
	  top='$(call design_key,design["bench"]["top"])'; \
	  period='$(call design_key,design["clocks"][0]["period_ns"])'; \
	  failed=0; \
	  for case in tests/cases/bench_*; do \
	    name=$$(basename $$case); work=$(BENCH_CASES_DIR)/$$name; mkdir -p $$work; \
	    read file run < $$case/case.txt; \
	    python3 $$case/edit.py $$file $$work/$$(basename $$file) || { echo "FAIL  $$case: edit.py stopped"; failed=$$((failed + 1)); continue; }; \
	    edited=$$(echo "$$files" | sed "s#$$file#$$work/$$(basename $$file)#"); \
	    set -- $$run; run_top=$$top; \
	    if [ "$${1#+}" = "$$1" ]; then run_top=$$1; shift; fi; \
	    status=0; \
	    poppy sim -D MCRS_TB_INSIDE $$edited tb/models/*.v $(ADDED_FILES) --top $$run_top "$$@" +period_ns=$$period \
	      > $$work/run.log 2>&1 || status=$$?; \
	    if ! grep -q 'BENCH FAIL' $$work/run.log && [ $$status -eq 0 ]; then \
	      echo "FAIL  $$case passed $$run"; failed=$$((failed + 1)); \
	    elif ! grep -qF -f $$case/expect $$work/run.log; then \
	      echo "FAIL  $$case failed for another reason: $$(grep -m1 'BENCH FAIL\|ERROR' $$work/run.log)"; failed=$$((failed + 1)); \
	    else \
	      echo "$$case failed $$run as expected: $$(grep -m1 -F -f $$case/expect $$work/run.log | cut -c1-160)"; \
	    fi; \
	  done; \
	  test $$failed -eq 0
