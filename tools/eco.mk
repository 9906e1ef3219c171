# Time-load ECO (release 1.1) on the routed 1.0 database

ECO_SOURCE := eco/time_load
ECO_DIR ?= build/eco/time_load
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_WORK := $(ECO_DIR)/work
ECO_THREADS := 8
ECO_PNR := laypnr -no_init -no_splash -threads $(ECO_THREADS) -exit
ECO_START_DB := $(LAYOUT_DIR)/6_final.odb
ECO_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(ECO_DIR)/design.json"))["files"])' 2>/dev/null)

# Libraries of both corners, LVT and SLVT, as the flow reads them
ECO_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
ECO_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x34.lib
eco_libs = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(ECO_LIB_GROUPS)))) \
  $(ECO_MACRO_LIBS)
ECO_FILL_CELLS := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

ECO_ENV = ECO_THREADS=$(ECO_THREADS) ECO_SLOW_LIBS="$(call eco_libs,SS)" ECO_FAST_LIBS="$(call eco_libs,FF)" \
  ECO_SDC=constraints/mcrs_func.sdc ECO_ROUTE_SETTINGS=$(ECO_SOURCE)/route_settings.tcl \
  ECO_FILL_CELLS="$(ECO_FILL_CELLS)"

.PHONY: eco eco-sources eco-synth eco-bench eco-route eco-final eco-eq

# Patched copies of the RTL and the bench, and their design description
ECO_PATCHES := $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/tb.patch

$(ECO_DIR)/design.json: design.json $(ECO_PATCHES) $(ECO_SOURCE)/design.py $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	cd $(ECO_DIR) && for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch; done
	python3 $(ECO_SOURCE)/design.py --design design.json --copy $(ECO_DIR) --output $@

eco-sources: $(ECO_DIR)/design.json

# Synthesis of the patched copy, which equivalence proves the ECO against
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/mcrs.v

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/design.json tools/synth.tcl constraints/mcrs_func.sdc
	@echo "synthesis of the patched mcrs into $(ECO_SYNTH_DIR)"
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -f $(ECO_SYNTH_DIR)/run.json
	gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(FIFO_DEPTH) $(ECO_RTL_FILES) \
	  2>&1 | tee $(ECO_SYNTH_DIR)/synth.log | grep -E '^(instances|Note: \[FLOW-04|Warning|ERROR)'
	@grep -q '"exit_code": *0' $(ECO_SYNTH_DIR)/run.json
	@cat $(ECO_SYNTH_DIR)/reports/summary.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# Bench runs on the patched copy: every run of 1.0, the runs of the patch
# and its listed misses. A miss fails the target unless signoff/pending
# names it as bench_RUN.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_DESIGN_KEY = $(shell python3 -c 'import json; design = json.load(open("$(ECO_DIR)/design.json")); print($(1))')

eco-bench: $(ECO_DIR)/design.json
	@rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	python3 $(ECO_SOURCE)/bench_runs.py --design $(ECO_DIR)/design.json --runs $(ECO_SOURCE)/runs.txt \
	  --config signoff/mcrs_time_load.toml > $(ECO_BENCH_DIR)/runs.txt
	@files='$(call ECO_DESIGN_KEY,*design["files"]$(comma) *design["bench"]["files"])'; \
	  top='$(call ECO_DESIGN_KEY,design["bench"]["top"])'; \
	  period='$(call ECO_DESIGN_KEY,design["clocks"][0]["period_ns"])'; \
	  models=$$(echo tb/models/*.v); failed=0; missed=0; \
	  while read kind run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
	    status=0; \
	    poppy sim $$files $$models --top $$top $$run +period_ns=$$period > $(ECO_BENCH_DIR)/$$name.log 2>&1 || status=$$?; \
	    last=$$(tail -n 1 $(ECO_BENCH_DIR)/$$name.log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log; then \
	      echo "PASS  $$run"; \
	    elif [ $$kind = miss ] && grep -q "^bench_$${run#+test=}[[:space:]]" signoff/pending; then \
	      echo "MISS  $$run (listed in signoff/pending): $$(grep -m1 'BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log)"; \
	      missed=$$((missed + 1)); \
	    else \
	      echo "FAIL  $$run: $$(grep -m1 'BENCH FAIL' $(ECO_BENCH_DIR)/$$name.log || echo "$$last"), log in $(ECO_BENCH_DIR)/$$name.log"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done < $(ECO_BENCH_DIR)/runs.txt; \
	  echo "eco bench: $$failed failed, $$missed listed misses"; \
	  test $$failed -eq 0

# The patch as cells, and its data for the splice
ECO_PATCH_DIR := $(ECO_DIR)/patch

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_SOURCE)/eco_time_load.sv $(ECO_SOURCE)/eco_time_load.sdc \
    $(ECO_SOURCE)/splice.py tools/eco_synth.tcl
	@mkdir -p $(ECO_PATCH_DIR)
	@rm -f $(ECO_PATCH_DIR)/run.json
	gatesyn --run-record $(ECO_PATCH_DIR)/run.json tools/eco_synth.tcl $(ECO_PATCH_DIR) eco_time_load \
	  $(ECO_SOURCE)/eco_time_load.sdc $(ECO_SOURCE)/eco_time_load.sv > $(ECO_PATCH_DIR)/synth.log 2>&1
	@grep -q '"exit_code": *0' $(ECO_PATCH_DIR)/run.json
	@grep -E 'FLOW-040' $(ECO_PATCH_DIR)/synth.log
	python3 $(ECO_SOURCE)/splice.py $(ECO_PATCH_DIR)/eco_time_load.v $@

# The 1.0 synthesis with the patch spliced in, as files.synth of release 1.1.
# A fresh synthesis of the patched copy builds registers of unchanged units
# with other cell types, so sign-off's equivalence cannot pair it with the
# ECO's netlist. The rtl check proves the ECO against the patched RTL.
ECO_SPLICED := $(ECO_DIR)/spliced/mcrs.v

$(ECO_SPLICED): $(SYNTH_NETLIST) $(ECO_PATCH_DIR)/patch.tcl $(ECO_SOURCE)/splice_netlist.py
	@mkdir -p $(@D)
	python3 $(ECO_SOURCE)/splice_netlist.py $(SYNTH_NETLIST) $(ECO_PATCH_DIR)/eco_time_load.v $@

# Round 1: patch, place and route on the 1.0 database
$(ECO_WORK)/eco_routed.odb: $(ECO_PATCH_DIR)/patch.tcl $(ECO_SOURCE)/eco_patch.tcl \
    $(ECO_SOURCE)/route_settings.tcl $(ECO_START_DB)
	@mkdir -p $(ECO_WORK)
	$(ECO_ENV) ECO_OUT_DIR=$(ECO_WORK) ECO_DB_IN=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl \
	  $(ECO_PNR) $(ECO_SOURCE)/eco_patch.tcl > $(ECO_WORK)/eco_patch.log 2>&1 || \
	  { tail -20 $(ECO_WORK)/eco_patch.log; exit 1; }
	@grep -E '^ECO:' $(ECO_WORK)/eco_patch.log

eco-route: $(ECO_WORK)/eco_routed.odb

# Finish a round as the flow does: final report, DEF, netlist, parasitics and GDS
define eco_finish
	rm -rf $(2)/orfs
	mkdir -p $(2)/orfs/results/asap7/mcrs/base $(2)
	cp $(1) $(2)/orfs/results/asap7/mcrs/base/6_1_fill.odb
	cp $(LAYOUT_DIR)/6_final.sdc $(2)/orfs/results/asap7/mcrs/base/6_1_fill.sdc
	$(LAYOUT_ORFS) WORK_HOME=$(CURDIR)/$(2)/orfs do-6_report do-gds > $(2)/finish.log 2>&1 || \
	  { tail -20 $(2)/finish.log; exit 1; }
	cd $(2)/orfs/results/asap7/mcrs/base && cp 6_final.odb 6_final.def 6_final.gds 6_final.spef 6_final.v $(CURDIR)/$(2)/
	cp $(LAYOUT_DIR)/6_final.sdc $(2)/6_final.sdc
endef

# Time round 1 with the sign-off command's own extraction, whose parasitics
# the repair round reads
ECO_ROUND1 := $(ECO_DIR)/round1

$(ECO_ROUND1)/6_final.odb: $(ECO_WORK)/eco_routed.odb
	$(call eco_finish,$<,$(ECO_ROUND1))

$(ECO_ROUND1)/signoff/report.json: $(ECO_ROUND1)/6_final.odb $(ECO_DIR)/design.json signoff/mcrs_time_load.toml
	signoff run signoff/mcrs_time_load.toml --only frozen,slack -D layout=$(ECO_ROUND1) -j 8 \
	  --out $(ECO_ROUND1)/signoff > $(ECO_ROUND1)/signoff.log 2>&1 || true
	@tail -4 $(ECO_ROUND1)/signoff.log
	@test -s $(ECO_ROUND1)/signoff/parasitics/SS.spef -a -s $(ECO_ROUND1)/signoff/parasitics/FF.spef

# Round 2: repair every failing endpoint with new cells only
# margins in ps, the libraries' unit
ECO_SETUP_MARGIN ?= 40
ECO_HOLD_MARGIN ?= 5

$(ECO_WORK)/eco_repaired.odb: $(ECO_ROUND1)/signoff/report.json $(ECO_SOURCE)/eco_repair.tcl
	$(ECO_ENV) ECO_OUT_DIR=$(ECO_WORK) ECO_DB_IN=$(ECO_WORK)/eco_routed.odb \
	  ECO_SPEF_SLOW=$(ECO_ROUND1)/signoff/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_ROUND1)/signoff/parasitics/FF.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(ECO_PNR) $(ECO_SOURCE)/eco_repair.tcl > $(ECO_WORK)/eco_repair.log 2>&1 || \
	  { tail -20 $(ECO_WORK)/eco_repair.log; exit 1; }
	@grep -E '^ECO:|^worst slack|^tns' $(ECO_WORK)/eco_repair.log

$(ECO_LAYOUT)/6_final.odb: $(ECO_WORK)/eco_repaired.odb
	$(call eco_finish,$<,$(ECO_LAYOUT))

# picture of the ECO's layout with its new cells marked, drawn by KLayout
$(ECO_LAYOUT)/6_final_eco.png: $(ECO_LAYOUT)/6_final.odb $(ECO_SOURCE)/picture.py
	$(or $(PYTHON_EXE),python3) $(ECO_SOURCE)/picture.py --gds $(ECO_LAYOUT)/6_final.gds --def $(ECO_LAYOUT)/6_final.def \
	  --start $(LAYOUT_DIR)/6_final.def --output $@

eco-final: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final_eco.png
eco: eco-final $(ECO_SPLICED) $(ECO_DIR)/design.json

# Equivalence of the ECO's netlist with the patched RTL, the project's own
# check ahead of sign-off
ECO_EQ_LAYOUT ?= $(ECO_LAYOUT)

# The ECO's netlist keeps the register names of 1.0, so the stages of the
# 1.0 synthesis guide the pairing. Those of the patched copy name many
# registers with other cell-type suffixes, and the search then pairs too few.
eco-eq: RTL_FILES = $(ECO_RTL_FILES)
eco-eq: SYNTH_DIR := $(SYNTH_DIR)
eco-eq: $(ECO_EQ_LAYOUT)/6_final.odb $(ECO_SYNTH_NETLIST)
	$(call equivalence,$(EQ_ROOT)/eq_eco,$(ECO_EQ_LAYOUT)/6_final.v,scan_out)

# Sign-off of release 1.1, and the project's own checks on its database
.PHONY: eco-signoff-run eco-clock-report eco-own-checks eco-floorplan-check eco-handoff eco-handoff-check

eco-signoff-run:
	signoff run signoff/mcrs_time_load.toml -j $(SIGNOFF_JOBS) --record

eco-clock-report: $(ECO_LAYOUT)/6_final.odb
	REPORT_DB=$(ECO_LAYOUT)/6_final.odb REPORT_SPEF=$(ECO_LAYOUT)/6_final.spef $(CLOCK_REPORT) \
	  2>&1 | tee $(ECO_LAYOUT)/clock_report.log

eco-own-checks: $(ECO_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(ECO_LAYOUT) CHECKS_DIR=$(ECO_DIR)/checks \
	  VT_FLOORPLAN_DEF=$(LAYOUT_DIR)/2_floorplan.def

# The ECO keeps the floorplan and placement of 1.0, which sign-off's frozen
# group proves, so the plan is checked on the stages of 1.0. The check reads
# a placed DEF: on the routed one it counts fill as cells and stops its chains
# at the hold buffers, and the scan shift covers the chains of 1.1.
eco-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check

ECO_HANDOFF = HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_LEVEL=mcrs_time_load

eco-handoff: $(ECO_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)
	python3 $(ECO_SOURCE)/lef_pins.py $(HANDOFF_DIR)/lef/mcrs.lef $(ECO_DIR)/handoff/lef/mcrs.lef

eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF)

# Each case edits a copy of an input of an ECO check, which must then fail
# with the message in its expect file.
.PHONY: eco-cases
ECO_CASES_DIR := $(ECO_DIR)/cases

eco-cases: $(ECO_DIR)/design.json
	@rm -rf $(ECO_CASES_DIR) && mkdir -p $(ECO_CASES_DIR)
	@run_case() { \
	  name=$$1; shift; \
	  if "$$@" > $(ECO_CASES_DIR)/$$name.log 2>&1; then echo "FAIL  tests/cases/$$name passed"; return 1; fi; \
	  if ! grep -qF -f tests/cases/$$name/expect $(ECO_CASES_DIR)/$$name.log; then \
	    tail -5 $(ECO_CASES_DIR)/$$name.log; echo "FAIL  tests/cases/$$name failed for another reason"; return 1; \
	  fi; \
	  echo "tests/cases/$$name failed as expected: $$(grep -m1 -F -f tests/cases/$$name/expect $(ECO_CASES_DIR)/$$name.log)"; \
	}; \
	python3 tests/cases/eco_lef_pin_moved/edit.py $(HANDOFF_DIR)/lef/mcrs.lef $(ECO_CASES_DIR)/moved.lef && \
	run_case eco_lef_pin_moved python3 $(ECO_SOURCE)/lef_pins.py $(HANDOFF_DIR)/lef/mcrs.lef $(ECO_CASES_DIR)/moved.lef && \
	python3 tests/cases/eco_def_changed/edit.py $(RELEASE_DEF) $(ECO_CASES_DIR)/changed.def && \
	run_case eco_def_changed $(MAKE) --no-print-directory release-def-check RELEASE_DEF=$(ECO_CASES_DIR)/changed.def && \
	python3 tests/cases/eco_extra_bench_short/edit.py signoff/mcrs_time_load.toml $(ECO_CASES_DIR)/short.toml && \
	run_case eco_extra_bench_short python3 $(ECO_SOURCE)/bench_runs.py --design $(ECO_DIR)/design.json \
	  --runs $(ECO_SOURCE)/runs.txt --config $(ECO_CASES_DIR)/short.toml
