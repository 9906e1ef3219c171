# Load-fix ECO (release 1.2) on the routed 1.1 database

LOAD_FIX_SOURCE := eco/load_fix
LOAD_FIX_DIR ?= build/eco/load_fix
LOAD_FIX_LAYOUT := $(LOAD_FIX_DIR)/layout
LOAD_FIX_WORK := $(LOAD_FIX_DIR)/work
LOAD_FIX_THREADS := 8
LOAD_FIX_PNR := laypnr -no_init -no_splash -threads $(LOAD_FIX_THREADS) -exit
LOAD_FIX_START := build/eco/time_load/layout
LOAD_FIX_CONFIG := signoff/mcrs_load_fix.toml
LOAD_FIX_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(LOAD_FIX_DIR)/design.json"))["files"])' 2>/dev/null)

# libraries, constraints, route settings and fill as in the 1.1 rounds
LOAD_FIX_ENV = $(ECO_ENV) ECO_THREADS=$(LOAD_FIX_THREADS)

.PHONY: load-fix load-fix-sources load-fix-bench load-fix-sweep load-fix-patch load-fix-route load-fix-trial \
  load-fix-final

# Patched copies of the RTL and the bench: 1.1's patches, then 1.2's
LOAD_FIX_PATCHES := eco/time_load/rtl.patch eco/time_load/tb.patch $(LOAD_FIX_SOURCE)/rtl.patch \
  $(LOAD_FIX_SOURCE)/tb.patch

$(LOAD_FIX_DIR)/design.json: design.json $(LOAD_FIX_PATCHES) eco/time_load/design.py \
    $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	rm -rf $(LOAD_FIX_DIR)/rtl $(LOAD_FIX_DIR)/tb
	mkdir -p $(LOAD_FIX_DIR)
	cp -r rtl tb $(LOAD_FIX_DIR)/
	cd $(LOAD_FIX_DIR) && for patch in $(LOAD_FIX_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch; done
	python3 eco/time_load/design.py --design design.json --copy $(LOAD_FIX_DIR) --output $@

load-fix-sources: $(LOAD_FIX_DIR)/design.json

# Bench runs on the patched copy: every run of 1.0, the runs of both
# patches and their listed misses. A miss fails the target unless
# signoff/pending names it as bench_RUN.
LOAD_FIX_BENCH_DIR := $(LOAD_FIX_DIR)/bench
LOAD_FIX_DESIGN_KEY = $(shell python3 -c 'import json; design = json.load(open("$(LOAD_FIX_DIR)/design.json")); print($(1))')

load-fix-bench: $(LOAD_FIX_DIR)/design.json
	@rm -rf $(LOAD_FIX_BENCH_DIR) && mkdir -p $(LOAD_FIX_BENCH_DIR)
	python3 eco/time_load/bench_runs.py --design $(LOAD_FIX_DIR)/design.json --runs $(LOAD_FIX_SOURCE)/runs.txt \
	  --config $(LOAD_FIX_CONFIG) > $(LOAD_FIX_BENCH_DIR)/runs.txt
	@files='$(call LOAD_FIX_DESIGN_KEY,*design["files"]$(comma) *design["bench"]["files"])'; \
	  top='$(call LOAD_FIX_DESIGN_KEY,design["bench"]["top"])'; \
	  period='$(call LOAD_FIX_DESIGN_KEY,design["clocks"][0]["period_ns"])'; \
	  models=$$(echo tb/models/*.v); failed=0; missed=0; \
	  while read kind run; do \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' ',='); \
	    status=0; \
	    poppy sim $$files $$models --top $$top $$run +period_ns=$$period > $(LOAD_FIX_BENCH_DIR)/$$name.log 2>&1 || status=$$?; \
	    last=$$(tail -n 1 $(LOAD_FIX_BENCH_DIR)/$$name.log); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(LOAD_FIX_BENCH_DIR)/$$name.log; then \
	      echo "PASS  $$run"; \
	    elif [ $$kind = miss ] && grep -q "^bench_$${run#+test=}[[:space:]]" signoff/pending; then \
	      echo "MISS  $$run (listed in signoff/pending): $$(grep -m1 'BENCH FAIL' $(LOAD_FIX_BENCH_DIR)/$$name.log)"; \
	      missed=$$((missed + 1)); \
	    else \
	      echo "FAIL  $$run: $$(grep -m1 'BENCH FAIL' $(LOAD_FIX_BENCH_DIR)/$$name.log || echo "$$last"), log in $(LOAD_FIX_BENCH_DIR)/$$name.log"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done < $(LOAD_FIX_BENCH_DIR)/runs.txt; \
	  echo "load-fix bench: $$failed failed, $$missed listed misses"; \
	  test $$failed -eq 0

# Sweep of load sizes on the patched copy, outside the sign-off bench
LOAD_FIX_SWEEP_DIR := $(LOAD_FIX_DIR)/sweep
LOAD_FIX_SWEEP_JOBS := 8

load-fix-sweep: $(LOAD_FIX_DIR)/design.json
	@files='$(call LOAD_FIX_DESIGN_KEY,*design["files"]$(comma) *design["bench"]["files"])'; \
	  top='$(call LOAD_FIX_DESIGN_KEY,design["bench"]["top"])'; \
	  period='$(call LOAD_FIX_DESIGN_KEY,design["clocks"][0]["period_ns"])'; \
	  models=$$(echo tb/models/*.v); \
	  python3 $(LOAD_FIX_SOURCE)/sweep.py --simulate "poppy sim $$files $$models --top $$top" \
	    --plusargs "+period_ns=$$period" -j $(LOAD_FIX_SWEEP_JOBS) --out $(LOAD_FIX_SWEEP_DIR)

# The patch as cells, and its data for the rounds and the netlist splice
LOAD_FIX_PATCH_DIR := $(LOAD_FIX_DIR)/patch

$(LOAD_FIX_PATCH_DIR)/patch.tcl: $(LOAD_FIX_SOURCE)/eco_load_fix.sv $(LOAD_FIX_SOURCE)/eco_load_fix.sdc \
    $(LOAD_FIX_SOURCE)/splice.py tools/eco_synth.tcl $(LOAD_FIX_WORK)/time_load_def.ok
	@mkdir -p $(LOAD_FIX_PATCH_DIR)
	@rm -f $(LOAD_FIX_PATCH_DIR)/run.json
	gatesyn --run-record $(LOAD_FIX_PATCH_DIR)/run.json tools/eco_synth.tcl $(LOAD_FIX_PATCH_DIR) eco_load_fix \
	  $(LOAD_FIX_SOURCE)/eco_load_fix.sdc $(LOAD_FIX_SOURCE)/eco_load_fix.sv > $(LOAD_FIX_PATCH_DIR)/synth.log 2>&1
	@grep -q '"exit_code": *0' $(LOAD_FIX_PATCH_DIR)/run.json
	@grep -E 'FLOW-040' $(LOAD_FIX_PATCH_DIR)/synth.log
	python3 $(LOAD_FIX_SOURCE)/splice.py $(LOAD_FIX_PATCH_DIR)/eco_load_fix.v $@ \
	  --start-netlist $(LOAD_FIX_START)/6_final.v

load-fix-patch: $(LOAD_FIX_PATCH_DIR)/patch.tcl

# The routed 1.1 database is no prerequisite of the rounds, so that a newer
# date in the 1.1 chain never rebuilds 1.1 under 1.2. The digest check
# holds its content instead: this stamp is rewritten only when the digest
# changes, and not at all when the check fails.
LOAD_FIX_START_OK := $(LOAD_FIX_WORK)/time_load_def.ok

$(LOAD_FIX_START_OK): time-load-def-check
	@mkdir -p $(@D)
	@cmp -s runs/10_routed_def.sha256 $@ || cp runs/10_routed_def.sha256 $@

# The netlist of 1.1 with the patch spliced in, as files.synth of release 1.2
LOAD_FIX_START_NETLIST := build/eco/time_load/spliced/mcrs.v
LOAD_FIX_SPLICED := $(LOAD_FIX_DIR)/spliced/mcrs.v

$(LOAD_FIX_SPLICED): $(LOAD_FIX_PATCH_DIR)/patch.tcl $(LOAD_FIX_SOURCE)/splice_netlist.py $(LOAD_FIX_START_OK)
	@test -f $(LOAD_FIX_START_NETLIST) || { echo "no netlist of release 1.1 $(LOAD_FIX_START_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	python3 $(LOAD_FIX_SOURCE)/splice_netlist.py $(LOAD_FIX_START_NETLIST) $(LOAD_FIX_PATCH_DIR)/patch.tcl $@

# Round 1: patch, place and route on the 1.1 database
$(LOAD_FIX_WORK)/eco_routed.odb: $(LOAD_FIX_PATCH_DIR)/patch.tcl $(LOAD_FIX_SOURCE)/eco_patch.tcl \
    eco/time_load/route_settings.tcl $(LOAD_FIX_START_OK)
	@mkdir -p $(LOAD_FIX_WORK)
	$(LOAD_FIX_ENV) ECO_OUT_DIR=$(LOAD_FIX_WORK) ECO_DB_IN=$(LOAD_FIX_START)/6_final.odb \
	  ECO_PATCH=$(LOAD_FIX_PATCH_DIR)/patch.tcl \
	  $(LOAD_FIX_PNR) $(LOAD_FIX_SOURCE)/eco_patch.tcl > $(LOAD_FIX_WORK)/eco_patch.log 2>&1 || \
	  { tail -20 $(LOAD_FIX_WORK)/eco_patch.log; exit 1; }
	@grep -E '^ECO:' $(LOAD_FIX_WORK)/eco_patch.log

load-fix-route: $(LOAD_FIX_WORK)/eco_routed.odb

# Finish a round as the flow does: final report, DEF, netlist, parasitics and GDS
define load_fix_finish
	rm -rf $(2)/orfs
	mkdir -p $(2)/orfs/results/asap7/mcrs/base $(2)
	cp $(1) $(2)/orfs/results/asap7/mcrs/base/6_1_fill.odb
	cp $(LOAD_FIX_START)/6_final.sdc $(2)/orfs/results/asap7/mcrs/base/6_1_fill.sdc
	$(LAYOUT_ORFS) WORK_HOME=$(CURDIR)/$(2)/orfs do-6_report do-gds > $(2)/finish.log 2>&1 || \
	  { tail -20 $(2)/finish.log; exit 1; }
	cd $(2)/orfs/results/asap7/mcrs/base && cp 6_final.odb 6_final.def 6_final.gds 6_final.spef 6_final.v $(CURDIR)/$(2)/
	cp $(LOAD_FIX_START)/6_final.sdc $(2)/6_final.sdc
endef

# Time round 1 with the sign-off command's own extraction, whose parasitics
# the repair round reads
LOAD_FIX_ROUND1 := $(LOAD_FIX_DIR)/round1

$(LOAD_FIX_ROUND1)/6_final.odb: $(LOAD_FIX_WORK)/eco_routed.odb
	$(call load_fix_finish,$<,$(LOAD_FIX_ROUND1))

$(LOAD_FIX_ROUND1)/signoff/report.json: $(LOAD_FIX_ROUND1)/6_final.odb $(LOAD_FIX_DIR)/design.json $(LOAD_FIX_CONFIG)
	signoff run $(LOAD_FIX_CONFIG) --only frozen,slack -D layout=$(LOAD_FIX_ROUND1) -j 8 \
	  --out $(LOAD_FIX_ROUND1)/signoff > $(LOAD_FIX_ROUND1)/signoff.log 2>&1 || true
	@tail -4 $(LOAD_FIX_ROUND1)/signoff.log
	@test -s $(LOAD_FIX_ROUND1)/signoff/parasitics/SS.spef -a -s $(LOAD_FIX_ROUND1)/signoff/parasitics/FF.spef

load-fix-trial: $(LOAD_FIX_ROUND1)/signoff/report.json

# Round 2: repair the failing endpoints with new cells and new sizes of the
# patch's own gates. Margins are in ps, the libraries' unit.
LOAD_FIX_SETUP_MARGIN ?= 40
LOAD_FIX_HOLD_MARGIN ?= 5

$(LOAD_FIX_WORK)/eco_repaired.odb: $(LOAD_FIX_ROUND1)/signoff/report.json $(LOAD_FIX_SOURCE)/eco_repair.tcl
	$(LOAD_FIX_ENV) ECO_OUT_DIR=$(LOAD_FIX_WORK) ECO_DB_IN=$(LOAD_FIX_WORK)/eco_routed.odb \
	  ECO_SPEF_SLOW=$(LOAD_FIX_ROUND1)/signoff/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(LOAD_FIX_ROUND1)/signoff/parasitics/FF.spef \
	  ECO_SETUP_MARGIN=$(LOAD_FIX_SETUP_MARGIN) ECO_HOLD_MARGIN=$(LOAD_FIX_HOLD_MARGIN) \
	  ECO_DONT_USE='$(LAYOUT_DONT_USE)' \
	  $(LOAD_FIX_PNR) $(LOAD_FIX_SOURCE)/eco_repair.tcl > $(LOAD_FIX_WORK)/eco_repair.log 2>&1 || \
	  { tail -20 $(LOAD_FIX_WORK)/eco_repair.log; exit 1; }
	@grep -E '^ECO:|^worst slack|^tns' $(LOAD_FIX_WORK)/eco_repair.log

$(LOAD_FIX_LAYOUT)/6_final.odb: $(LOAD_FIX_WORK)/eco_repaired.odb
	$(call load_fix_finish,$<,$(LOAD_FIX_LAYOUT))

# picture of the layout with the cells new in 1.2 marked, drawn by KLayout
$(LOAD_FIX_LAYOUT)/6_final_eco.png: $(LOAD_FIX_LAYOUT)/6_final.odb $(LOAD_FIX_SOURCE)/picture.py
	$(or $(PYTHON_EXE),python3) $(LOAD_FIX_SOURCE)/picture.py --gds $(LOAD_FIX_LAYOUT)/6_final.gds \
	  --def $(LOAD_FIX_LAYOUT)/6_final.def --start $(LOAD_FIX_START)/6_final.def --output $@

load-fix-final: $(LOAD_FIX_LAYOUT)/6_final.odb $(LOAD_FIX_LAYOUT)/6_final_eco.png
load-fix: load-fix-final $(LOAD_FIX_SPLICED) $(LOAD_FIX_DIR)/design.json

# Sign-off of release 1.2, and the project's own checks on its database
.PHONY: load-fix-signoff-run load-fix-clock-report load-fix-own-checks load-fix-floorplan-check \
  load-fix-handoff load-fix-handoff-check

load-fix-signoff-run:
	signoff run $(LOAD_FIX_CONFIG) -j $(SIGNOFF_JOBS) --record

load-fix-clock-report: $(LOAD_FIX_LAYOUT)/6_final.odb
	REPORT_DB=$(LOAD_FIX_LAYOUT)/6_final.odb REPORT_SPEF=$(LOAD_FIX_LAYOUT)/6_final.spef $(CLOCK_REPORT) \
	  2>&1 | tee $(LOAD_FIX_LAYOUT)/clock_report.log

load-fix-own-checks: $(LOAD_FIX_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(LOAD_FIX_LAYOUT) CHECKS_DIR=$(LOAD_FIX_DIR)/checks \
	  VT_FLOORPLAN_DEF=$(LAYOUT_DIR)/2_floorplan.def

# Release 1.2 keeps the floorplan and placement of 1.0 through 1.1, which
# sign-off's frozen group proves, so the plan is checked on the placed
# stages of 1.0 as for 1.1.
load-fix-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check

LOAD_FIX_HANDOFF = HANDOFF_LAYOUT=$(LOAD_FIX_LAYOUT) HANDOFF_DIR=$(LOAD_FIX_DIR)/handoff HANDOFF_LEVEL=mcrs_load_fix

load-fix-handoff: $(LOAD_FIX_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory handoff $(LOAD_FIX_HANDOFF)
	python3 eco/time_load/lef_pins.py $(HANDOFF_DIR)/lef/mcrs.lef $(LOAD_FIX_DIR)/handoff/lef/mcrs.lef

load-fix-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(LOAD_FIX_HANDOFF)

# Each case edits a copy of an input of a load-fix check, which must then
# fail with the message in its expect file.
.PHONY: load-fix-cases
LOAD_FIX_CASES_DIR := $(LOAD_FIX_DIR)/cases

load-fix-cases: $(LOAD_FIX_DIR)/design.json
	@rm -rf $(LOAD_FIX_CASES_DIR) && mkdir -p $(LOAD_FIX_CASES_DIR)
	@run_case() { \
	  name=$$1; shift; \
	  if "$$@" > $(LOAD_FIX_CASES_DIR)/$$name.log 2>&1; then echo "FAIL  tests/cases/$$name passed"; return 1; fi; \
	  if ! grep -qF -f tests/cases/$$name/expect $(LOAD_FIX_CASES_DIR)/$$name.log; then \
	    tail -5 $(LOAD_FIX_CASES_DIR)/$$name.log; echo "FAIL  tests/cases/$$name failed for another reason"; return 1; \
	  fi; \
	  echo "tests/cases/$$name failed as expected: $$(grep -m1 -F -f tests/cases/$$name/expect $(LOAD_FIX_CASES_DIR)/$$name.log)"; \
	}; \
	python3 tests/cases/eco_def_changed/edit.py $(TIME_LOAD_DEF) $(LOAD_FIX_CASES_DIR)/changed.def && \
	run_case load_fix_def_changed $(MAKE) --no-print-directory time-load-def-check TIME_LOAD_DEF=$(LOAD_FIX_CASES_DIR)/changed.def && \
	python3 tests/cases/eco_extra_bench_short/edit.py $(LOAD_FIX_CONFIG) $(LOAD_FIX_CASES_DIR)/short.toml && \
	run_case eco_extra_bench_short python3 eco/time_load/bench_runs.py --design $(LOAD_FIX_DIR)/design.json \
	  --runs $(LOAD_FIX_SOURCE)/runs.txt --config $(LOAD_FIX_CASES_DIR)/short.toml && \
	python3 tests/cases/load_fix_sweep_missing/edit.py $(LOAD_FIX_DIR)/tb/mcrs_tb.sv $(LOAD_FIX_CASES_DIR)/mcrs_tb.sv && \
	files='$(call LOAD_FIX_DESIGN_KEY,*design["files"]$(comma) *design["bench"]["files"])'; \
	  files=$$(echo "$$files" | sed 's#[^ ]*/mcrs_tb\.sv#$(LOAD_FIX_CASES_DIR)/mcrs_tb.sv#'); \
	  top='$(call LOAD_FIX_DESIGN_KEY,design["bench"]["top"])'; \
	  period='$(call LOAD_FIX_DESIGN_KEY,design["clocks"][0]["period_ns"])'; \
	  run_case load_fix_sweep_missing python3 $(LOAD_FIX_SOURCE)/sweep.py \
	    --simulate "poppy sim $$files $$(echo tb/models/*.v) --top $$top" --plusargs "+period_ns=$$period" \
	    --kinds waiting_back --from 1 --to 2 -j 2 --out $(LOAD_FIX_CASES_DIR)/sweep
