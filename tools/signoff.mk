# Sign-off rules

SIGNOFF_CONFIG := signoff/mcrs.toml

# Whole runs use a fixed number of cores, so that a rerun repeats.
SIGNOFF_JOBS := 12

# the placed design that the early check reads
PLACED_DEF ?= build/layout/3_place.def

# make check runs the bench chain beside the layout chain, whose steps use up
# to 8 cores (synthesis, the flow and the early check). The bench checks get
# the other 7 of the machine's 15.
FUNCTION_JOBS := 7
EARLY_JOBS := 8

.PHONY: function-checks early signoff-run
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(FUNCTION_JOBS) --out build/signoff/function

early:
	@test -f $(PLACED_DEF) || { echo "no placed DEF $(PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(EARLY_JOBS)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
