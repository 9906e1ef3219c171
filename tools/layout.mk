# Layout rules: the ORFS flow run by laypnr

LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/mcrs.v
LAYOUT_SDC ?= constraints/mcrs_func.sdc
LAYOUT_THREADS := 8
LAYOUT_PNR := /usr/local/bin/laypnr
LAYOUT_RESULTS := $(LAYOUT_DIR)/orfs/results/asap7/mcrs/base
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The platform sets DONT_USE_CELLS itself, so the synthesis list is given here.
# DFFHQx4 has no scan twin.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(LAYOUT_PLATFORM)/lef/fakeram_256x64.lef $(LAYOUT_PLATFORM)/lef/fakeram7_256x34.lef

LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(LAYOUT_DIR)/orfs \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  MCRS_SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  NUM_CORES=$(LAYOUT_THREADS) \
  OPENROAD_EXE=$(LAYOUT_PNR) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

# what each stage reads
LAYOUT_FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(LAYOUT_SDC) constraints/mcrs_crossings.sdc tools/layout.mk \
  flow/config.mk flow/plan.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macros.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl flow/padding.tcl
LAYOUT_PLACE_INPUTS = $(LAYOUT_DIR)/floorplan.key flow/scan_stitch.tcl flow/report_clocks.tcl
LAYOUT_CTS_INPUTS = $(LAYOUT_DIR)/place.key flow/cts.tcl flow/post_cts.tcl
LAYOUT_ROUTE_INPUTS = $(LAYOUT_DIR)/cts.key flow/route_hold.tcl
LAYOUT_FINAL_INPUTS = $(LAYOUT_DIR)/route.key flow/final_report.tcl

# Write a stage's key from the content of its inputs, and touch it only when
# that changes, so that a stage reruns on new content and never on a new date.
define layout_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(LAYOUT_THREADS) $(LAYOUT_PNR) $(FLOW_HOME)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Layout: $(@F) changed"; fi
endef

# Save a stage's database and write its DEF.
define layout_save
	cp $(LAYOUT_RESULTS)/$(1).odb $(LAYOUT_DIR)/$(1).odb
	echo 'read_db $(LAYOUT_DIR)/$(1).odb; write_def $(LAYOUT_DIR)/$(1).def; exit' | \
	  $(LAYOUT_PNR) -no_init -no_splash -threads $(LAYOUT_THREADS)
endef

.PHONY: layout_force floorplan place cts route final layout_picture clock-report
layout_force:

$(LAYOUT_DIR)/floorplan.key: $(LAYOUT_NETLIST) layout_force
	$(call layout_key,$(LAYOUT_FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/place.key: $(LAYOUT_DIR)/floorplan.key layout_force
	$(call layout_key,$(LAYOUT_PLACE_INPUTS))

$(LAYOUT_DIR)/cts.key: $(LAYOUT_DIR)/place.key layout_force
	$(call layout_key,$(LAYOUT_CTS_INPUTS))

$(LAYOUT_DIR)/route.key: $(LAYOUT_DIR)/cts.key layout_force
	$(call layout_key,$(LAYOUT_ROUTE_INPUTS))

$(LAYOUT_DIR)/final.key: $(LAYOUT_DIR)/route.key layout_force
	$(call layout_key,$(LAYOUT_FINAL_INPUTS))

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/floorplan.key
	rm -rf $(LAYOUT_DIR)/orfs
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp $(dir $(LAYOUT_SDC))mcrs_crossings.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_ORFS) do-1_synth do-floorplan
	cp $(LAYOUT_RESULTS)/2_floorplan.sdc $(LAYOUT_DIR)/2_floorplan.sdc
	$(call layout_save,2_floorplan)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/place.key $(LAYOUT_DIR)/2_floorplan.odb
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.sdc $(LAYOUT_RESULTS)/
	$(LAYOUT_ORFS) do-place
	$(call layout_save,3_3_place_gp)
	$(call layout_save,3_place)
	cp $(LAYOUT_RESULTS)/3_place.sdc $(LAYOUT_DIR)/3_place.sdc
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt

# Each later stage starts from the saved database of the one before.
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/cts.key $(LAYOUT_DIR)/3_place.odb
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.sdc $(LAYOUT_RESULTS)/
	rm -f $(LAYOUT_RESULTS)/4_* $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_ORFS) do-cts
	cp $(LAYOUT_RESULTS)/4_cts.sdc $(LAYOUT_DIR)/4_cts.sdc
	$(call layout_save,4_cts)

$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/route.key $(LAYOUT_DIR)/4_cts.odb
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.sdc $(LAYOUT_RESULTS)/
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_ORFS) do-route
	cp $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_DIR)/5_route.sdc
	$(call layout_save,5_1_grt)
	$(call layout_save,5_route)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/final.key $(LAYOUT_DIR)/5_route.odb
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.sdc $(LAYOUT_RESULTS)/
	rm -f $(LAYOUT_RESULTS)/6_*
	$(LAYOUT_ORFS) do-finish do-gds
	cp $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.gds \
	  $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_DIR)/

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.png

# picture of the placed layout, drawn by OpenROAD from the DEF
$(LAYOUT_DIR)/3_place.png: $(LAYOUT_DIR)/3_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(LAYOUT_LEFS)" \
	PICTURE_DEF=$(LAYOUT_DIR)/3_place.def PICTURE_PNG=$@ \
	openroad -no_init -no_splash -exit flow/picture.tcl

layout_picture: $(LAYOUT_DIR)/3_place.png

# picture of the routed layout
$(LAYOUT_DIR)/6_final.png: $(LAYOUT_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	PICTURE_LEFS="$(LAYOUT_LEFS)" \
	PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_PNG=$@ \
	openroad -no_init -no_splash -exit flow/picture.tcl

# Clock insertion, skew and Gray bus delays on the routed database, with its
# extracted parasitics at the slow corner.
LAYOUT_SLOW_LIBS = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_DIR)/orfs print-SLOW_LIB_FILES \
  | sed -n 's/^SLOW_LIB_FILES: //p')
CLOCK_REPORT_DB ?= $(LAYOUT_DIR)/6_final.odb
CLOCK_REPORT_SPEF ?= $(LAYOUT_DIR)/6_final.spef
CLOCK_REPORT = REPORT_LIBS="$(LAYOUT_SLOW_LIBS)" REPORT_SDC=$(LAYOUT_SDC) \
  $(LAYOUT_PNR) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/report_clocks_gray.tcl

.PHONY: clock-report clock-report-cases
clock-report: $(CLOCK_REPORT_DB)
	@mkdir -p $(LAYOUT_DIR)
	REPORT_DB=$(CLOCK_REPORT_DB) REPORT_SPEF=$(CLOCK_REPORT_SPEF) REPORT_FIFO_DEPTH=$(FIFO_DEPTH) $(CLOCK_REPORT) \
	  2>&1 | tee $(LAYOUT_DIR)/clock_report.log

# Each bad case must fail the report: edit.tcl changes the routed design, and
# fifo_depth replaces the depth that sets the Gray width. Where the case has
# an expect file, the log must also hold its text.
clock-report-cases: $(CLOCK_REPORT_DB)
	@mkdir -p $(LAYOUT_DIR)
	@for case in tests/cases/clock_report_*; do \
	  echo "Layout: running the clock report on $$case, which must fail"; \
	  log=$(LAYOUT_DIR)/$$(basename $$case).log; \
	  if [ -f $$case/edit.tcl ]; then edit=$$case/edit.tcl; else edit=; fi; \
	  if [ -f $$case/fifo_depth ]; then depth=$$(cat $$case/fifo_depth); else depth=$(FIFO_DEPTH); fi; \
	  if env REPORT_DB=$(CLOCK_REPORT_DB) REPORT_SPEF=$(CLOCK_REPORT_SPEF) REPORT_EDIT=$$edit \
	    REPORT_FIFO_DEPTH=$$depth $(CLOCK_REPORT) > $$log 2>&1; then \
	    echo "Layout: $$case passed the report"; exit 1; \
	  fi; \
	  if [ -f $$case/expect ] && ! grep -qF -f $$case/expect $$log; then \
	    tail -5 $$log; echo "Layout: $$case failed for another reason than: $$(cat $$case/expect)"; exit 1; \
	  fi; \
	  grep FAIL $$log; \
	done

# Hold the saved floorplan and placement to the plan. A missing DEF fails.
LAYOUT_CHECK = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: floorplan-check floorplan-check-cases
floorplan-check:
	CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT_DIR)/2_floorplan.def $(LAYOUT_CHECK)
	CHECK_STAGE=place CHECK_DEF=$(LAYOUT_DIR)/3_place.def $(LAYOUT_CHECK)

# Each bad case must fail the check: edit.tcl changes the placed design, config.mk replaces the flow's settings.
floorplan-check-cases:
	@for case in tests/cases/floorplan_bad_*; do \
	  echo "Layout: checking $$case, which must fail"; \
	  if [ -f $$case/edit.tcl ]; then edit="CHECK_EDIT=$$case/edit.tcl"; else edit=; fi; \
	  if [ -f $$case/config.mk ]; then config="CHECK_CONFIG=$$case/config.mk"; else config=; fi; \
	  if env CHECK_STAGE=place CHECK_DEF=$(LAYOUT_DIR)/3_place.def $$edit $$config $(LAYOUT_CHECK) \
	    > $(LAYOUT_DIR)/$$(basename $$case).log 2>&1; then \
	    echo "Layout: $$case passed the check"; exit 1; \
	  fi; \
	  grep FAIL $(LAYOUT_DIR)/$$(basename $$case).log; \
	done
