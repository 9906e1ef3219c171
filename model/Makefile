# Murphi models of the merge, allocator and time-load rules

BUILD ?= ../build/model
THREADS ?= 2
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16
MODELS = mcrs_messages mcrs_merge_pipeline mcrs_tx_loads

# rules as first written or of an earlier release, each with the switch that brings it back
REPLAYS = mcrs_messages:DROP_BY_POSITION_ONLY mcrs_messages:CLEAR_AT_ONCE \
          mcrs_messages:HOLDOFF_ACROSS_GRANTS mcrs_merge_pipeline:HEAD_ONLY \
          mcrs_merge_pipeline:PASS_DELAY mcrs_tx_loads:SHARED_LINE_END \
          mcrs_tx_loads:MOVE_WALK mcrs_tx_loads:NO_MASK mcrs_tx_loads:NO_FORWARD_END \
          mcrs_tx_loads:SKIP_BEFORE_END mcrs_tx_loads:RELEASE_IGNORES_LINE \
          mcrs_tx_loads:CLOSE_LOADS

.PHONY: all tools replay clean

all: tools
	@mkdir -p $(BUILD)
	@for model in $(MODELS); do \
	  echo "model: $$model: generating and compiling the verifier"; \
	  rumur $(RUMUR_FLAGS) -o $(BUILD)/$$model.c $$model.m || exit 1; \
	  gcc $(CFLAGS) -o $(BUILD)/$$model $(BUILD)/$$model.c -lpthread || exit 1; \
	  echo "model: $$model: checking"; \
	  start=$$(date +%s); \
	  $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  grep -A2 "error trace for" $(BUILD)/$$model.log | tail -1; \
	  grep "rules fired in" $(BUILD)/$$model.log | sed "s/^[[:space:]]*/model: $$model: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$model.log; then \
	    echo "model: $$model: FAIL after $$((end - start)) s, trace in $(BUILD)/$$model.log"; exit 1; \
	  fi; \
	  echo "model: $$model: PASS in $$((end - start)) s"; \
	done

# Each replay must fail, which shows that the checks catch the original rules.
replay: tools
	@mkdir -p $(BUILD)
	@for item in $(REPLAYS); do \
	  model=$${item%%:*}; switch=$${item#*:}; name=$$model.$$switch; \
	  if [ $$switch = PASS_DELAY ]; then \
	    sed "s/PASS_DELAY: 3;/PASS_DELAY: 2;/" $$model.m > $(BUILD)/$$name.m; \
	  else \
	    sed "s/$$switch: false;/$$switch: true;/" $$model.m > $(BUILD)/$$name.m; \
	  fi; \
	  cmp -s $$model.m $(BUILD)/$$name.m && { echo "replay: $$name: switch not found"; exit 1; }; \
	  echo "replay: $$name: checking"; \
	  rumur $(RUMUR_FLAGS) -o $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  gcc $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then \
	    echo "replay: $$name: no counterexample, expected one"; exit 1; \
	  fi; \
	  grep -A2 "error trace for" $(BUILD)/$$name.log | tail -1 | sed "s/^[[:space:]]*/replay: $$name: found: /"; \
	done

tools:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@command -v gcc > /dev/null || { echo "model: gcc is missing"; exit 1; }
	@echo "model: $$(rumur --version 2>&1 | head -1), $$(gcc --version | head -1)"

clean:
	rm -rf $(BUILD)
