# Bench runs of the forward-load ECO

FORWARD_LOAD_RUNS := $(FORWARD_LOAD_SOURCE)/runs.txt
FORWARD_LOAD_FAILS := $(FORWARD_LOAD_SOURCE)/fails_on_2_1.txt
FORWARD_LOAD_BENCH_DIR ?= $(FORWARD_LOAD_DIR)/bench
FORWARD_LOAD_CASES_DIR ?= $(FORWARD_LOAD_DIR)/bench_2_1
FORWARD_LOAD_BENCH_JOBS ?= 8

.PHONY: forward-load-bench forward-load-bench-cases

# bench-all compiles tests/bench into the runs of one list only, so the
# ECO's runs are joined to that list
$(FORWARD_LOAD_DIR)/added_runs.txt: $(ADDED_RUNS) $(FORWARD_LOAD_RUNS)
	mkdir -p $(@D)
	cat $^ > $@

# Every bench run on the patched copy
forward-load-bench: $(FORWARD_LOAD_DIR)/design.json $(FORWARD_LOAD_DIR)/added_runs.txt
	@start=$$SECONDS; status=0; \
	$(MAKE) --no-print-directory bench-all DESIGN_JSON=$(FORWARD_LOAD_DIR)/design.json \
	  ADDED_RUNS=$(FORWARD_LOAD_DIR)/added_runs.txt ALL_RUNS_DIR=$(FORWARD_LOAD_BENCH_DIR) \
	  ALL_RUNS_JOBS=$(FORWARD_LOAD_BENCH_JOBS) || status=$$?; \
	echo "forward-load bench on the patched copy ended in $$((SECONDS - start)) s, logs in $(FORWARD_LOAD_BENCH_DIR)"; \
	exit $$status

# The ECO's runs on release 2.1. Each run of fails_on_2_1.txt must fail
# there with its text, and the other runs' results are only reported.
# bench-all is given a first list without runs, and its own tally is ignored
# because it counts the runs that must fail as failures.
forward-load-bench-cases: $(FORWARD_LOAD_RUNS) $(FORWARD_LOAD_FAILS)
	@mkdir -p $(FORWARD_LOAD_DIR)
	@echo "# no runs" > $(FORWARD_LOAD_DIR)/no_runs.txt
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory bench-all DESIGN_JSON=design.json ALL_RUNS=$(FORWARD_LOAD_DIR)/no_runs.txt \
	  ADDED_RUNS=$(FORWARD_LOAD_RUNS) ALL_RUNS_DIR=$(FORWARD_LOAD_CASES_DIR) \
	  ALL_RUNS_JOBS=$(FORWARD_LOAD_BENCH_JOBS) || true; \
	dir=$(FORWARD_LOAD_CASES_DIR); failed=0; expected=0; \
	while read -r name text; do \
	  log=$$dir/added,$$name.log; expected=$$((expected + 1)); \
	  if [ ! -f $$log ]; then \
	    echo "FAIL  $$name was not run on 2.1"; failed=$$((failed + 1)); \
	  elif [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "FAIL  $$name passed on 2.1"; failed=$$((failed + 1)); \
	  elif ! grep -qF -- "$$text" $$log; then \
	    echo "FAIL  $$name failed on 2.1 for another reason: $$(grep -m1 "BENCH FAIL" $$log || tail -n 1 $$log)"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "$$name failed on 2.1 as expected: $$(grep -m1 -F -- "$$text" $$log | cut -c1-160)"; \
	  fi; \
	done < <(grep -v '^#' $(FORWARD_LOAD_FAILS) | grep .); \
	others=0; passed=0; \
	for result in $$dir/*.result; do \
	  [ -f $$result ] || continue; \
	  name=$$(basename $$result .result); name=$${name#added,}; \
	  if grep -q "^$$name[[:space:]]" $(FORWARD_LOAD_FAILS); then continue; fi; \
	  others=$$((others + 1)); \
	  if grep -q '^PASS' $$result; then passed=$$((passed + 1)); else echo "on 2.1: $$(cat $$result)"; fi; \
	done; \
	echo "forward-load runs on 2.1: $$((expected - failed)) of $$expected failed as they must, $$passed of $$others others passed, in $$((SECONDS - start)) s"; \
	test $$failed -eq 0
