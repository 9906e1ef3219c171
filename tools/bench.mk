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
