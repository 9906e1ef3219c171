# Post-layout checks: scan shift, four-state reset, SLVT share and utilization

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash

CHECKS_DIR ?= build/checks
CHECKS_LAYOUT ?= build/layout
CHECKS_THREADS := 4
CHECKS_TIMEOUT := 900
CHECKS_SIM := timeout $(CHECKS_TIMEOUT) poppy sim --threads $(CHECKS_THREADS)
CHECKS_PNR := laypnr -no_init -no_splash -threads $(CHECKS_THREADS)

# cell models from the slow-corner Liberty of both flavors, and the project's macro models
CHECKS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LIBS := $(foreach vt,L SL,$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))
CHECKS_CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef)
CHECKS_CELLS := $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_MACROS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v

$(CHECKS_CELLS): scripts/scan_shift.py
	python3 scripts/scan_shift.py models --output $@ --lef $(CHECKS_CELL_LEFS) -- $(CHECKS_LIBS)

# The placed netlist is written afresh from the placed database, for use
# until the routed netlist exists.
$(CHECKS_DIR)/placed/3_place.v: $(CHECKS_LAYOUT)/3_place.odb
	@mkdir -p $(@D) && rm -f $@
	echo 'read_db $<; write_verilog $@; exit' | $(CHECKS_PNR) > $(@D)/write.log 2>&1
	@test -s $@ || { cat $(@D)/write.log; echo "FAIL  no netlist written from $<"; exit 1; }

CHECKS_NETLIST ?= $(or $(wildcard $(CHECKS_LAYOUT)/6_final.v),$(CHECKS_DIR)/placed/3_place.v)

.PHONY: own-checks scan-shift scan-shift-cases reset-xcheck reset-xcheck-cases vt-util vt-util-cases

# Run all three and fail if any failed, after running each.
own-checks:
	@failed=0; \
	for target in scan-shift reset-xcheck vt-util; do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target; then \
	    echo "== $$target passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "== $$target FAILED in $$((SECONDS - start)) s"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# scan shift

SCAN_NETLIST ?= $(CHECKS_NETLIST)
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_LISTING ?= $(wildcard $(CHECKS_LAYOUT)/scan_chains.txt)

# The netlist is copied first, because the flow may rewrite it during the run.
scan-shift: $(CHECKS_CELLS) $(SCAN_NETLIST)
	@echo "scan shift of $(SCAN_NETLIST) in $(SCAN_DIR)"
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_DIR)/netlist.v --work $(SCAN_DIR) \
	  --models $(CHECKS_CELLS) $(CHECKS_MACROS) $(if $(SCAN_LISTING),--listing $(SCAN_LISTING))
	@status=0; \
	$(CHECKS_SIM) $(CHECKS_CELLS) $(CHECKS_MACROS) $(SCAN_DIR)/netlist.v scripts/scan_shift.sv \
	  -I $(SCAN_DIR) --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	echo "simulator exit status $$status, log in $(SCAN_DIR)/sim.log"; \
	python3 scripts/scan_shift.py judge --work $(SCAN_DIR) --log $(SCAN_DIR)/sim.log && test $$status -eq 0

# Each case edits a copy of the netlist, and the check must then fail with
# the message in its expect file.
define check_cases
	@for case in tests/cases/$(1)_*; do \
	  name=$$(basename $$case); \
	  mkdir -p $(CHECKS_DIR)/$$name; \
	  echo "running $(2) on $$case, which must fail"; \
	  python3 $$case/edit.py $(3) $(CHECKS_DIR)/$$name/$(4) || exit 1; \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $(2) $(5)=$(CHECKS_DIR)/$$name/$(4) \
	    $(6)=$(CHECKS_DIR)/$$name/run > $(CHECKS_DIR)/$$name/check.log 2>&1; then \
	    echo "FAIL  $$case passed $(2)"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expect $(CHECKS_DIR)/$$name/check.log; then \
	    tail -20 $(CHECKS_DIR)/$$name/check.log; \
	    echo "FAIL  $$case failed for another reason than: $$(cat $$case/expect)"; exit 1; \
	  fi; \
	  grep -E '^FAIL' $(CHECKS_DIR)/$$name/check.log | head -5; \
	  echo "$$case failed as expected"; \
	done
endef

scan-shift-cases: $(CHECKS_CELLS) $(SCAN_NETLIST)
	$(call check_cases,scan,scan-shift,$(SCAN_NETLIST),netlist.v,SCAN_NETLIST,SCAN_DIR)

# four-state reset

XCHECK_NETLIST ?= $(CHECKS_NETLIST)
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck

reset-xcheck: $(CHECKS_CELLS) $(XCHECK_NETLIST)
	@echo "four-state reset run of $(XCHECK_NETLIST) in $(XCHECK_DIR)"
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	cp $(XCHECK_NETLIST) $(XCHECK_DIR)/netlist.v
	@status=0; \
	$(CHECKS_SIM) $(CHECKS_CELLS) $(CHECKS_MACROS) $(XCHECK_DIR)/netlist.v scripts/reset_xcheck.sv \
	  --top reset_xcheck_tb > $(XCHECK_DIR)/sim.log 2>&1 || status=$$?; \
	echo "simulator exit status $$status, log in $(XCHECK_DIR)/sim.log"; \
	python3 scripts/reset_xcheck.py $(XCHECK_DIR)/sim.log && test $$status -eq 0

reset-xcheck-cases: $(CHECKS_CELLS) $(XCHECK_NETLIST)
	$(call check_cases,xcheck,reset-xcheck,$(XCHECK_NETLIST),netlist.v,XCHECK_NETLIST,XCHECK_DIR)

# SLVT share and utilization

VT_DEF ?= $(or $(wildcard $(CHECKS_LAYOUT)/6_final.def),$(CHECKS_LAYOUT)/3_place.def)
VT_FLOORPLAN_DEF ?= $(CHECKS_LAYOUT)/2_floorplan.def
VT_DIR ?= $(CHECKS_DIR)/vt
VT_LEFS := $(CHECKS_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_256x34.lef)
VT_SLVT_LIMIT := 35

# The outline is sized for 53% and then rounded up to whole rows at 2:1,
# which adds up to one row of 0.27 um to a 105.57 um core height and twice
# that to its width, 0.51% of area or 0.27 points of utilization. Cells that
# the floorplan step adds after sizing raise it by a few hundredths.
VT_UTILIZATION := 53
VT_BELOW := 0.3
VT_ABOVE := 0.1

# A utilization miss listed here is reported as such. The bad cases run
# without the list, so that each still fails.
VT_PENDING ?= signoff/pending

vt-util: $(VT_DEF) $(VT_FLOORPLAN_DEF)
	@rm -rf $(VT_DIR) && mkdir -p $(VT_DIR)
	cp $(VT_FLOORPLAN_DEF) $(VT_DIR)/floorplan.def
	cp $(VT_DEF) $(VT_DIR)/design.def
	@echo "utilization of $(VT_FLOORPLAN_DEF)"
	@status=0; \
	python3 scripts/check_vt_util.py $(VT_DIR)/floorplan.def --lef $(VT_LEFS) \
	  --utilization $(VT_UTILIZATION) --below $(VT_BELOW) --above $(VT_ABOVE) \
	  $(if $(VT_PENDING),--pending $(VT_PENDING)) || status=1; \
	echo "SLVT share of $(VT_DEF)"; \
	python3 scripts/check_vt_util.py $(VT_DIR)/design.def --lef $(VT_LEFS) --slvt-limit $(VT_SLVT_LIMIT) || status=1; \
	test $$status -eq 0

vt-util-cases: export VT_PENDING =
vt-util-cases: $(VT_DEF) $(VT_FLOORPLAN_DEF)
	$(call check_cases,vt_slvt,vt-util,$(VT_DEF),design.def,VT_DEF,VT_DIR)
	$(call check_cases,vt_util,vt-util,$(VT_FLOORPLAN_DEF),floorplan.def,VT_FLOORPLAN_DEF,VT_DIR)

.PHONY: own-checks-cases
own-checks-cases: scan-shift-cases reset-xcheck-cases vt-util-cases
