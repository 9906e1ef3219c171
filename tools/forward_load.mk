# Forward-load ECO (release 2.2) on the routed 2.1 database

FORWARD_LOAD_SOURCE := eco/forward_load
FORWARD_LOAD_DIR ?= build/eco/forward_load
FORWARD_LOAD_PATCHES := $(FORWARD_LOAD_SOURCE)/rtl.patch

.PHONY: forward-load-sources

# Patched copy of the RTL beside the bench of release 2.1
$(FORWARD_LOAD_DIR)/design.json: design.json $(FORWARD_LOAD_PATCHES) $(FORWARD_LOAD_SOURCE)/design.py \
    $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	rm -rf $(FORWARD_LOAD_DIR)/rtl $(FORWARD_LOAD_DIR)/tb
	mkdir -p $(FORWARD_LOAD_DIR)
	cp -r rtl tb $(FORWARD_LOAD_DIR)/
	cd $(FORWARD_LOAD_DIR) && for patch in $(FORWARD_LOAD_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch; done
	python3 $(FORWARD_LOAD_SOURCE)/design.py --design design.json --copy $(FORWARD_LOAD_DIR) --output $@

forward-load-sources: $(FORWARD_LOAD_DIR)/design.json
