# Sign-off rules

SIGNOFF_CONFIG := signoff/mcrs.toml

# the placed design that the early check reads
PLACED_DEF ?= build/layout/3_place.def

.PHONY: lock-design-bench early signoff-run
lock-design-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

early:
	@test -f $(PLACED_DEF) || { echo "no placed DEF $(PLACED_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff-run:
	signoff run $(SIGNOFF_CONFIG)
