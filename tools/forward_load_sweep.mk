# Load sweep of the forward-load ECO

FORWARD_LOAD_SWEEP_DIR ?= $(FORWARD_LOAD_DIR)/sweep
FORWARD_LOAD_SWEEP_JOBS := 8
FORWARD_LOAD_SWEEP_PENDING ?= signoff/pending

.PHONY: forward-load-sweep forward-load-sweep-cases

# Range plan on the patched copy
forward-load-sweep: $(FORWARD_LOAD_DIR)/design.json
	@$(MAKE) --no-print-directory sweep DESIGN_JSON=$< SWEEP_PLAN=range SWEEP_PENDING=$(FORWARD_LOAD_SWEEP_PENDING) \
	  SWEEP_DIR=$(FORWARD_LOAD_SWEEP_DIR) SWEEP_JOBS=$(FORWARD_LOAD_SWEEP_JOBS)

# A pending list that names a passing size and leaves out a failing one must
# fail the sweep of begun_forward 565 to 568 on the release 2.1 RTL, where
# only 567 fails, and the log must show both faults.
FORWARD_LOAD_SWEEP_CASE := tests/cases/sweep_pending_wrong
FORWARD_LOAD_SWEEP_CASE_DIR ?= $(FORWARD_LOAD_DIR)/sweep_cases

forward-load-sweep-cases:
	@rm -rf $(FORWARD_LOAD_SWEEP_CASE_DIR) && mkdir -p $(FORWARD_LOAD_SWEEP_CASE_DIR)
	@echo "running the sweep with $(FORWARD_LOAD_SWEEP_CASE)/pending, which must fail"
	@if $(MAKE) --no-print-directory sweep SWEEP_PLAN=range SWEEP_PENDING=$(FORWARD_LOAD_SWEEP_CASE)/pending \
	    SWEEP_DIR=$(FORWARD_LOAD_SWEEP_CASE_DIR) SWEEP_JOBS=2 \
	    SWEEP_ARGS="--kinds begun_forward --from 565 --to 568 --width 2" \
	    > $(FORWARD_LOAD_SWEEP_CASE_DIR)/sweep.log 2>&1; then \
	  echo "FAIL  $(FORWARD_LOAD_SWEEP_CASE) passed the sweep"; exit 1; \
	fi
	@while read -r line; do \
	  grep -qF -- "$$line" $(FORWARD_LOAD_SWEEP_CASE_DIR)/sweep.log || \
	    { tail -5 $(FORWARD_LOAD_SWEEP_CASE_DIR)/sweep.log; \
	      echo "FAIL  $(FORWARD_LOAD_SWEEP_CASE) failed without: $$line"; exit 1; }; \
	done < $(FORWARD_LOAD_SWEEP_CASE)/expect
	@echo "$(FORWARD_LOAD_SWEEP_CASE) failed as expected:"; \
	  grep -E '^(FAIL|sweep: FAIL)' $(FORWARD_LOAD_SWEEP_CASE_DIR)/sweep.log
