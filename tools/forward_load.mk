# Forward-load ECO (release 2.2) on the routed 2.1 database

FORWARD_LOAD_SOURCE := eco/forward_load
FORWARD_LOAD_DIR ?= build/eco/forward_load
FORWARD_LOAD_PATCHES := $(FORWARD_LOAD_SOURCE)/rtl.patch
FORWARD_LOAD_LAYOUT := $(FORWARD_LOAD_DIR)/layout
FORWARD_LOAD_WORK := $(FORWARD_LOAD_DIR)/work
FORWARD_LOAD_THREADS := 8
FORWARD_LOAD_PNR := laypnr -no_init -no_splash -threads $(FORWARD_LOAD_THREADS) -exit
FORWARD_LOAD_START := $(LAYOUT_DIR)
FORWARD_LOAD_CONFIG := signoff/mcrs_forward_load.toml
FORWARD_LOAD_RTL_FILES = $(shell python3 -c 'import json; print(*json.load(open("$(FORWARD_LOAD_DIR)/design.json"))["files"])' 2>/dev/null)

# Libraries of both corners, LVT and SLVT, as the flow reads them
FORWARD_LOAD_LIB_GROUPS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
FORWARD_LOAD_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x34.lib
forward_load_libs = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  $(subst %,$(vt)_$(1),$(FORWARD_LOAD_LIB_GROUPS)))) $(FORWARD_LOAD_MACRO_LIBS)
FORWARD_LOAD_FILL_CELLS := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 \
  DECAPx6 DECAPx10))

FORWARD_LOAD_ENV = ECO_THREADS=$(FORWARD_LOAD_THREADS) ECO_SLOW_LIBS="$(call forward_load_libs,SS)" \
  ECO_FAST_LIBS="$(call forward_load_libs,FF)" ECO_SDC=constraints/mcrs_func.sdc \
  ECO_ROUTE_SETTINGS=$(FORWARD_LOAD_SOURCE)/route_settings.tcl ECO_FILL_CELLS="$(FORWARD_LOAD_FILL_CELLS)"

.PHONY: forward-load forward-load-sources forward-load-patch forward-load-route forward-load-trial \
  forward-load-final

# Patched copy of the RTL beside the bench of release 2.1
$(FORWARD_LOAD_DIR)/design.json: design.json $(FORWARD_LOAD_PATCHES) $(FORWARD_LOAD_SOURCE)/design.py \
    $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	rm -rf $(FORWARD_LOAD_DIR)/rtl $(FORWARD_LOAD_DIR)/tb
	mkdir -p $(FORWARD_LOAD_DIR)
	cp -r rtl tb $(FORWARD_LOAD_DIR)/
	cd $(FORWARD_LOAD_DIR) && for patch in $(FORWARD_LOAD_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch; done
	python3 $(FORWARD_LOAD_SOURCE)/design.py --design design.json --copy $(FORWARD_LOAD_DIR) --output $@

forward-load-sources: $(FORWARD_LOAD_DIR)/design.json

# The routed 2.1 database is no prerequisite of the rounds, so that a newer
# date in the 2.1 chain never rebuilds 2.1 under 2.2. The digest check holds
# its content instead: this stamp is rewritten only when the digest changes,
# and not at all when the check fails.
FORWARD_LOAD_START_OK := $(FORWARD_LOAD_WORK)/release21_def.ok

$(FORWARD_LOAD_START_OK): release21-def-check
	@mkdir -p $(@D)
	@cmp -s runs/13_routed_def.sha256 $@ || cp runs/13_routed_def.sha256 $@

# The patch as cells, and its data for the rounds and the netlist splice
FORWARD_LOAD_PATCH_DIR := $(FORWARD_LOAD_DIR)/patch

$(FORWARD_LOAD_PATCH_DIR)/patch.tcl: $(FORWARD_LOAD_SOURCE)/eco_forward_load.sv \
    $(FORWARD_LOAD_SOURCE)/eco_forward_load.sdc $(FORWARD_LOAD_SOURCE)/splice.py tools/eco_synth.tcl
	@mkdir -p $(FORWARD_LOAD_PATCH_DIR)
	@rm -f $(FORWARD_LOAD_PATCH_DIR)/run.json
	gatesyn --run-record $(FORWARD_LOAD_PATCH_DIR)/run.json tools/eco_synth.tcl $(FORWARD_LOAD_PATCH_DIR) \
	  eco_forward_load $(FORWARD_LOAD_SOURCE)/eco_forward_load.sdc $(FORWARD_LOAD_SOURCE)/eco_forward_load.sv \
	  > $(FORWARD_LOAD_PATCH_DIR)/synth.log 2>&1
	@grep -q '"exit_code": *0' $(FORWARD_LOAD_PATCH_DIR)/run.json
	@grep -E 'FLOW-040' $(FORWARD_LOAD_PATCH_DIR)/synth.log || true
	python3 $(FORWARD_LOAD_SOURCE)/splice.py $(FORWARD_LOAD_PATCH_DIR)/eco_forward_load.v $@

forward-load-patch: $(FORWARD_LOAD_PATCH_DIR)/patch.tcl

# The 2.1 synthesis with the patch spliced in, as files.synth of release 2.2.
# A fresh synthesis of the patched copy names and builds unchanged registers
# otherwise, so equivalence could not pair it with the ECO's netlist.
FORWARD_LOAD_SPLICED := $(FORWARD_LOAD_DIR)/spliced/mcrs.v

$(FORWARD_LOAD_SPLICED): $(SYNTH_NETLIST) $(FORWARD_LOAD_PATCH_DIR)/patch.tcl $(FORWARD_LOAD_SOURCE)/splice_netlist.py
	@mkdir -p $(@D)
	python3 $(FORWARD_LOAD_SOURCE)/splice_netlist.py $(SYNTH_NETLIST) $(FORWARD_LOAD_PATCH_DIR)/patch.tcl $@

# Round 1: patch, place and route on the 2.1 database
$(FORWARD_LOAD_WORK)/eco_routed.odb: $(FORWARD_LOAD_PATCH_DIR)/patch.tcl $(FORWARD_LOAD_SOURCE)/eco_patch.tcl \
    $(FORWARD_LOAD_SOURCE)/route_settings.tcl $(FORWARD_LOAD_START_OK)
	@mkdir -p $(FORWARD_LOAD_WORK)
	$(FORWARD_LOAD_ENV) ECO_OUT_DIR=$(FORWARD_LOAD_WORK) ECO_DB_IN=$(FORWARD_LOAD_START)/6_final.odb \
	  ECO_PATCH=$(FORWARD_LOAD_PATCH_DIR)/patch.tcl \
	  $(FORWARD_LOAD_PNR) $(FORWARD_LOAD_SOURCE)/eco_patch.tcl > $(FORWARD_LOAD_WORK)/eco_patch.log 2>&1 || \
	  { tail -20 $(FORWARD_LOAD_WORK)/eco_patch.log; exit 1; }
	@grep -E '^ECO:' $(FORWARD_LOAD_WORK)/eco_patch.log

forward-load-route: $(FORWARD_LOAD_WORK)/eco_routed.odb

# Finish a round as the flow does: final report, DEF, netlist, parasitics and GDS
define forward_load_finish
	rm -rf $(2)/orfs
	mkdir -p $(2)/orfs/results/asap7/mcrs/base $(2)
	cp $(1) $(2)/orfs/results/asap7/mcrs/base/6_1_fill.odb
	cp $(FORWARD_LOAD_START)/6_final.sdc $(2)/orfs/results/asap7/mcrs/base/6_1_fill.sdc
	$(LAYOUT_ORFS) WORK_HOME=$(CURDIR)/$(2)/orfs do-6_report do-gds > $(2)/finish.log 2>&1 || \
	  { tail -20 $(2)/finish.log; exit 1; }
	cd $(2)/orfs/results/asap7/mcrs/base && cp 6_final.odb 6_final.def 6_final.gds 6_final.spef 6_final.v $(CURDIR)/$(2)/
	cp $(FORWARD_LOAD_START)/6_final.sdc $(2)/6_final.sdc
endef

# Time round 1 with the sign-off command's own extraction, whose parasitics
# the repair round reads
FORWARD_LOAD_ROUND1 := $(FORWARD_LOAD_DIR)/round1

$(FORWARD_LOAD_ROUND1)/6_final.odb: $(FORWARD_LOAD_WORK)/eco_routed.odb
	$(call forward_load_finish,$<,$(FORWARD_LOAD_ROUND1))

$(FORWARD_LOAD_ROUND1)/signoff/report.json: $(FORWARD_LOAD_ROUND1)/6_final.odb $(FORWARD_LOAD_DIR)/design.json \
    $(FORWARD_LOAD_SPLICED) $(FORWARD_LOAD_CONFIG)
	signoff run $(FORWARD_LOAD_CONFIG) --only frozen,slack -D layout=$(FORWARD_LOAD_ROUND1) -j 8 \
	  --out $(FORWARD_LOAD_ROUND1)/signoff > $(FORWARD_LOAD_ROUND1)/signoff.log 2>&1 || true
	@tail -4 $(FORWARD_LOAD_ROUND1)/signoff.log
	@test -s $(FORWARD_LOAD_ROUND1)/signoff/parasitics/SS.spef -a -s $(FORWARD_LOAD_ROUND1)/signoff/parasitics/FF.spef

forward-load-trial: $(FORWARD_LOAD_ROUND1)/signoff/report.json

# Round 2: repair every endpoint below the margins with new cells and new
# sizes of the patch's own gates. Margins are in ps, the libraries' unit:
# setup 2.7 ps above the floor of +77.3 ps, hold just above that of +5.8 ps.
FORWARD_LOAD_SETUP_MARGIN ?= 80
FORWARD_LOAD_HOLD_MARGIN ?= 6

$(FORWARD_LOAD_WORK)/eco_repaired.odb: $(FORWARD_LOAD_ROUND1)/signoff/report.json $(FORWARD_LOAD_SOURCE)/eco_repair.tcl
	$(FORWARD_LOAD_ENV) ECO_OUT_DIR=$(FORWARD_LOAD_WORK) ECO_DB_IN=$(FORWARD_LOAD_WORK)/eco_routed.odb \
	  ECO_SPEF_SLOW=$(FORWARD_LOAD_ROUND1)/signoff/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(FORWARD_LOAD_ROUND1)/signoff/parasitics/FF.spef \
	  ECO_SETUP_MARGIN=$(FORWARD_LOAD_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FORWARD_LOAD_HOLD_MARGIN) \
	  ECO_DONT_USE='$(LAYOUT_DONT_USE)' \
	  $(FORWARD_LOAD_PNR) $(FORWARD_LOAD_SOURCE)/eco_repair.tcl > $(FORWARD_LOAD_WORK)/eco_repair.log 2>&1 || \
	  { tail -20 $(FORWARD_LOAD_WORK)/eco_repair.log; exit 1; }
	@grep -E '^ECO:|^worst slack|^tns' $(FORWARD_LOAD_WORK)/eco_repair.log

$(FORWARD_LOAD_LAYOUT)/6_final.odb: $(FORWARD_LOAD_WORK)/eco_repaired.odb
	$(call forward_load_finish,$<,$(FORWARD_LOAD_LAYOUT))

# picture of the layout with the cells new in 2.2 marked, drawn by KLayout
$(FORWARD_LOAD_LAYOUT)/6_final_eco.png: $(FORWARD_LOAD_LAYOUT)/6_final.odb $(FORWARD_LOAD_SOURCE)/picture.py
	$(or $(PYTHON_EXE),python3) $(FORWARD_LOAD_SOURCE)/picture.py --gds $(FORWARD_LOAD_LAYOUT)/6_final.gds \
	  --def $(FORWARD_LOAD_LAYOUT)/6_final.def --start $(FORWARD_LOAD_START)/6_final.def --output $@

forward-load-final: $(FORWARD_LOAD_LAYOUT)/6_final.odb $(FORWARD_LOAD_LAYOUT)/6_final_eco.png
forward-load: forward-load-final $(FORWARD_LOAD_SPLICED) $(FORWARD_LOAD_DIR)/design.json

# Sign-off of release 2.2, and the project's own checks on its database
.PHONY: forward-load-signoff-run forward-load-clock-report forward-load-own-checks forward-load-floorplan-check \
  forward-load-handoff forward-load-handoff-check forward-load-abstract-pins forward-load-cases

forward-load-signoff-run:
	signoff run $(FORWARD_LOAD_CONFIG) -j $(SIGNOFF_JOBS) --record

forward-load-clock-report: $(FORWARD_LOAD_LAYOUT)/6_final.odb
	REPORT_DB=$(FORWARD_LOAD_LAYOUT)/6_final.odb REPORT_SPEF=$(FORWARD_LOAD_LAYOUT)/6_final.spef \
	  REPORT_FIFO_DEPTH=$(FIFO_DEPTH) $(CLOCK_REPORT) 2>&1 | tee $(FORWARD_LOAD_LAYOUT)/clock_report.log

forward-load-own-checks: $(FORWARD_LOAD_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory own-checks CHECKS_LAYOUT=$(FORWARD_LOAD_LAYOUT) CHECKS_DIR=$(FORWARD_LOAD_DIR)/checks \
	  VT_FLOORPLAN_DEF=$(LAYOUT_DIR)/2_floorplan.def

# Release 2.2 keeps the floorplan and placement of 2.1, which sign-off's
# frozen group proves, so the plan is checked on the placed stages of 2.1.
forward-load-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check

FORWARD_LOAD_HANDOFF = HANDOFF_LAYOUT=$(FORWARD_LOAD_LAYOUT) HANDOFF_DIR=$(FORWARD_LOAD_DIR)/handoff \
  HANDOFF_LEVEL=mcrs_forward_load

forward-load-handoff: $(FORWARD_LOAD_LAYOUT)/6_final.odb
	$(MAKE) --no-print-directory handoff $(FORWARD_LOAD_HANDOFF)

forward-load-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(FORWARD_LOAD_HANDOFF)

forward-load-abstract-pins:
	$(MAKE) --no-print-directory abstract-pins ABSTRACT_LEF=$(FORWARD_LOAD_DIR)/handoff/lef/mcrs.lef

# A changed DEF of release 2.1 must stop the rounds.
forward-load-cases:
	@mkdir -p $(FORWARD_LOAD_DIR)/cases
	python3 tests/cases/release21_def_changed/edit.py $(RELEASE21_DEF) $(FORWARD_LOAD_DIR)/cases/changed.def
	@if $(MAKE) --no-print-directory release21-def-check RELEASE21_DEF=$(FORWARD_LOAD_DIR)/cases/changed.def \
	    > $(FORWARD_LOAD_DIR)/cases/release21_def_changed.log 2>&1; then \
	  echo "FAIL  tests/cases/release21_def_changed passed"; exit 1; \
	fi
	@grep -qF -f tests/cases/release21_def_changed/expect $(FORWARD_LOAD_DIR)/cases/release21_def_changed.log || \
	  { tail -5 $(FORWARD_LOAD_DIR)/cases/release21_def_changed.log; \
	    echo "FAIL  tests/cases/release21_def_changed failed for another reason"; exit 1; }
	@echo "tests/cases/release21_def_changed failed as expected: $$(grep -m1 -F -f tests/cases/release21_def_changed/expect $(FORWARD_LOAD_DIR)/cases/release21_def_changed.log)"
