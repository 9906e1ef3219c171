# Sign-off rules

SIGNOFF_CONFIG := signoff/mcrs.toml

# Whole runs use a fixed number of cores, so that a rerun repeats.
SIGNOFF_JOBS := 12

# the placed design that the early check reads
PLACED_DEF ?= build/layout/3_place.def

.PHONY: function-checks early signoff-run
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

early:
	@test -f $(PLACED_DEF) || { echo "no placed DEF $(PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record
