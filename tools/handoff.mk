# Hand-off views of the routed block, and the check of its timing models

.SECONDEXPANSION:

HANDOFF_LAYOUT ?= build/layout
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
SIGNOFF_OUT ?= build/signoff
HANDOFF_LEVEL ?= mcrs
HANDOFF_ALLOW_MISSING ?= 0
HANDOFF_THREADS := 4
HANDOFF_PNR := laypnr -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_DB := $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODEL_CORNERS := ss ff
HANDOFF_STEPS := $(HANDOFF_WORK)/steps
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Take the sign-off command's extraction when it is younger than the
# database, else the flow's own. ASAP7 has one set of extraction rules, so the
# flow's single file stands for every corner.
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/$(HANDOFF_LEVEL)/parasitics
HANDOFF_SPEF_FRESH := $(shell test $(HANDOFF_SPEF_DIR)/SS.spef -nt $(HANDOFF_DB) && echo 1)
handoff_spef_source = $(if $(HANDOFF_SPEF_FRESH),$(HANDOFF_SPEF_DIR)/$(call upper,$(1)).spef,$(HANDOFF_LAYOUT)/6_final.spef)

upper = $(shell echo $(1) | tr a-z A-Z)

# mode and corner of a stem such as func_ss
stem_mode = $(word 1,$(subst _, ,$*))
stem_corner = $(word 2,$(subst _, ,$*))

# Record which step made a file of the hand-off: file, mode, corner, step.
define handoff_step
	@mkdir -p $(dir $(HANDOFF_STEPS)/$(1))
	@printf '%s\t%s\t%s\n' '$(2)' '$(3)' '$(4)' > $(HANDOFF_STEPS)/$(1).step
endef

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,layout/mcrs.odb layout/mcrs.def layout/mcrs.gds \
  lef/mcrs.lef netlist/mcrs.v netlist/mcrs_sim.v \
  $(foreach corner,$(HANDOFF_CORNERS),spef/mcrs_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),sdc/mcrs_$(mode)_$(corner).sdc)) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),lib/mcrs_$(mode)_$(corner).lib)))

HANDOFF_REPORTS := signoff_report.json=$(SIGNOFF_OUT)/$(HANDOFF_LEVEL)/report.json \
  power=$(SIGNOFF_OUT)/$(HANDOFF_LEVEL)/power ir=$(SIGNOFF_OUT)/$(HANDOFF_LEVEL)/ir \
  clock_report.log=$(HANDOFF_LAYOUT)/clock_report.log

# The sign-off command keeps its DRC and LVS results in its report, and the
# DRC folder holds mostly window layouts, so both are summarized from there.
HANDOFF_SUMMARIES := signoff_summary.txt=all drc_summary.txt=drc lvs_summary.txt=lvs

.PHONY: handoff handoff-check handoff-check-cases
handoff: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_DIR)/reports/signoff_report.json $(HANDOFF_DIR)/reports/power $(HANDOFF_DIR)/reports/ir \
	  $(HANDOFF_DIR)/reports/drc $(HANDOFF_DIR)/reports/lvs $(HANDOFF_DIR)/reports/clock_report.log
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --steps $(HANDOFF_STEPS) \
	  $(addprefix --report ,$(HANDOFF_REPORTS)) \
	  $(addprefix --summary ,$(HANDOFF_SUMMARIES)) --signoff-report $(SIGNOFF_OUT)/$(HANDOFF_LEVEL)/report.json \
	  --header "Routed database: $(abspath $(HANDOFF_DB)), written $$(date -r $(HANDOFF_DB) '+%F %T')" \
	  --header "Commit: $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ', with changes')" \
	  --header "Parasitics: $(if $(HANDOFF_SPEF_FRESH),the sign-off command's extraction of each corner ($(abspath $(HANDOFF_SPEF_DIR))),the flow's own extraction ($(abspath $(HANDOFF_LAYOUT)/6_final.spef)) for every corner)" \
	  --database $(HANDOFF_DB) \
	  $(if $(filter 1,$(HANDOFF_ALLOW_MISSING)),--allow-missing)

# libraries of each corner, as the flow names them
$(HANDOFF_WORK)/libs/ss.txt $(HANDOFF_WORK)/libs/ff.txt: flow/config.mk
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(HANDOFF_LAYOUT)/orfs print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(@D)/flow.txt
	sed -n 's/^SLOW_LIB_FILES: //p' $(@D)/flow.txt > $(@D)/ss.txt
	sed -n 's/^FAST_LIB_FILES: //p' $(@D)/flow.txt > $(@D)/ff.txt
	@test -s $(@D)/ss.txt && test -s $(@D)/ff.txt

# The flow has no typical list, so it is the slow one at TT.
$(HANDOFF_WORK)/libs/tt.txt: $(HANDOFF_WORK)/libs/ss.txt
	sed 's/_SS_/_TT_/g' $< > $@
	@for lib in $$(cat $@); do test -f $$lib || { echo "FAIL  no library $$lib"; exit 1; }; done

# copies of the routed database
$(HANDOFF_DIR)/layout/mcrs.%: $(HANDOFF_LAYOUT)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_step,layout/mcrs.$*,-,-,copy of $<)

# parasitics of the sign-off corners
$(HANDOFF_DIR)/spef/mcrs_%.spef: $$(call handoff_spef_source,$$*) $(HANDOFF_DB)
	@test $< -nt $(HANDOFF_DB) -o $< = $(HANDOFF_LAYOUT)/6_final.spef || { echo "FAIL  $< is older than $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_step,spef/mcrs_$*.spef,-,$(call upper,$*),copy of $<)

# stand-alone SDC and worst paths of each mode and corner
$(HANDOFF_DIR)/sdc/mcrs_%.sdc: flow/handoff_sdc.tcl constraints/mcrs_$$(word 1,$$(subst _, ,$$*)).sdc \
  constraints/mcrs_crossings.sdc $(HANDOFF_WORK)/libs/$$(word 2,$$(subst _, ,$$*)).txt \
  $(HANDOFF_DIR)/spef/mcrs_$$(word 2,$$(subst _, ,$$*)).spef $(HANDOFF_DB)
	@mkdir -p $(@D) $(HANDOFF_DIR)/reports $(HANDOFF_WORK)/logs
	HANDOFF_MODE=$(stem_mode) HANDOFF_CORNER=$(call upper,$(stem_corner)) HANDOFF_SDC=constraints/mcrs_$(stem_mode).sdc \
	HANDOFF_OUT=$@ HANDOFF_REPORT=$(HANDOFF_DIR)/reports/worst_paths_$*.rpt \
	HANDOFF_LIBS="$$(cat $(HANDOFF_WORK)/libs/$(stem_corner).txt)" HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/mcrs_$(stem_corner).spef \
	  $(HANDOFF_PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/sdc_$*.log; exit 1; }
	@grep '^Hand-off' $(HANDOFF_WORK)/logs/sdc_$*.log
	$(call handoff_step,sdc/mcrs_$*.sdc,$(stem_mode),$(call upper,$(stem_corner)),flow/handoff_sdc.tcl from constraints/mcrs_$(stem_mode).sdc)
	$(call handoff_step,reports/worst_paths_$*.rpt,$(stem_mode),$(call upper,$(stem_corner)),flow/handoff_sdc.tcl with constraints/mcrs_$(stem_mode).sdc)

# timing models, each in a session of its own, from the SDC less its driving cells
.PRECIOUS: $(HANDOFF_WORK)/sdc/%_nodrive.sdc
$(HANDOFF_WORK)/sdc/%_nodrive.sdc: $(HANDOFF_DIR)/sdc/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(HANDOFF_DIR)/lib/mcrs_%.lib: flow/handoff_model.tcl $(HANDOFF_WORK)/sdc/mcrs_%_nodrive.sdc \
  $(HANDOFF_WORK)/libs/$$(word 2,$$(subst _, ,$$*)).txt $(HANDOFF_DIR)/spef/mcrs_$$(word 2,$$(subst _, ,$$*)).spef
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	HANDOFF_MODE=$(stem_mode) HANDOFF_CORNER=$(call upper,$(stem_corner)) HANDOFF_SDC=$(HANDOFF_WORK)/sdc/mcrs_$*_nodrive.sdc \
	HANDOFF_OUT=$@ HANDOFF_LIBS="$$(cat $(HANDOFF_WORK)/libs/$(stem_corner).txt)" HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/spef/mcrs_$(stem_corner).spef \
	  $(HANDOFF_PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/logs/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/model_$*.log; exit 1; }
	@grep '^Hand-off\|WARNING' $(HANDOFF_WORK)/logs/model_$*.log
	$(call handoff_step,lib/mcrs_$*.lib,$(stem_mode),$(call upper,$(stem_corner)),flow/handoff_model.tcl from sdc/mcrs_$*.sdc without set_driving_cell)

# abstract and netlists
$(HANDOFF_DIR)/lef/mcrs.lef $(HANDOFF_DIR)/netlist/mcrs.v $(HANDOFF_DIR)/netlist/mcrs_sim.v &: \
  flow/handoff_views.tcl $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist $(HANDOFF_WORK)/logs
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LEF=$(HANDOFF_DIR)/lef/mcrs.lef \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/mcrs.v HANDOFF_SIM_NETLIST=$(HANDOFF_DIR)/netlist/mcrs_sim.v \
	  $(HANDOFF_PNR) flow/handoff_views.tcl > $(HANDOFF_WORK)/logs/views.log 2>&1 \
	  || { grep -E 'FAIL|rror' $(HANDOFF_WORK)/logs/views.log; exit 1; }
	@grep '^Hand-off' $(HANDOFF_WORK)/logs/views.log
	$(call handoff_step,lef/mcrs.lef,-,-,flow/handoff_views.tcl (write_abstract_lef -bloat_occupied_layers without the M9 obstruction))
	$(call handoff_step,netlist/mcrs.v,-,-,flow/handoff_views.tcl (write_verilog))
	$(call handoff_step,netlist/mcrs_sim.v,-,-,flow/handoff_views.tcl (write_verilog without taps, fill and decaps))

# Check each model in a wrapper against the flat block, under the same
# stand-alone SDC, at the same mode and corner.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CHECK_LEFS := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef $(HANDOFF_DIR)/lef/mcrs.lef
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(mode)_$(corner)))

$(HANDOFF_CHECK)/wrapper.v: scripts/handoff_wrapper.py $(HANDOFF_DIR)/netlist/mcrs_sim.v
	@mkdir -p $(@D)
	python3 scripts/handoff_wrapper.py $(HANDOFF_DIR)/netlist/mcrs_sim.v --output $@

$(HANDOFF_CHECK)/flat_%.tsv: scripts/handoff_slack.tcl $(HANDOFF_DIR)/sdc/mcrs_%.sdc $(HANDOFF_DIR)/layout/mcrs.odb \
  $(HANDOFF_DIR)/spef/mcrs_$$(word 2,$$(subst _, ,$$*)).spef $(HANDOFF_WORK)/libs/$$(word 2,$$(subst _, ,$$*)).txt
	@mkdir -p $(@D)
	SLACK_KIND=flat SLACK_SDC=$(HANDOFF_DIR)/sdc/mcrs_$*.sdc SLACK_OUT=$@ \
	SLACK_LIBS="$$(cat $(HANDOFF_WORK)/libs/$(stem_corner).txt)" SLACK_DB=$(HANDOFF_DIR)/layout/mcrs.odb \
	SLACK_SPEF=$(HANDOFF_DIR)/spef/mcrs_$(stem_corner).spef \
	  $(HANDOFF_PNR) scripts/handoff_slack.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# HANDOFF_MODEL_EDIT names a script that changes a copy of each model first.
HANDOFF_MODEL_EDIT ?=
$(HANDOFF_CHECK)/model_%.tsv: scripts/handoff_slack.tcl $(HANDOFF_DIR)/lib/mcrs_%.lib $(HANDOFF_DIR)/sdc/mcrs_%.sdc \
  $(HANDOFF_DIR)/lef/mcrs.lef $(HANDOFF_CHECK)/wrapper.v $(HANDOFF_WORK)/libs/$$(word 2,$$(subst _, ,$$*)).txt
	@mkdir -p $(@D)
	$(if $(HANDOFF_MODEL_EDIT),python3 $(HANDOFF_MODEL_EDIT) $(HANDOFF_DIR)/lib/mcrs_$*.lib $(@:.tsv=.lib),\
	  cp $(HANDOFF_DIR)/lib/mcrs_$*.lib $(@:.tsv=.lib))
	SLACK_KIND=model SLACK_SDC=$(HANDOFF_DIR)/sdc/mcrs_$*.sdc SLACK_OUT=$@ \
	SLACK_LIBS="$$(cat $(HANDOFF_WORK)/libs/$(stem_corner).txt)" SLACK_LEFS="$(HANDOFF_CHECK_LEFS)" \
	SLACK_MODEL=$(@:.tsv=.lib) SLACK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v \
	  $(HANDOFF_PNR) scripts/handoff_slack.tcl > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

handoff-check: scripts/handoff_compare.py $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_CHECK)/flat_$(pair).tsv $(HANDOFF_CHECK)/model_$(pair).tsv)
	python3 scripts/handoff_compare.py --pending signoff/pending --table $(HANDOFF_CHECK)/table.txt \
	  $(foreach pair,$(HANDOFF_PAIRS),$(word 1,$(subst _, ,$(pair))):$(call upper,$(word 2,$(subst _, ,$(pair)))):$(HANDOFF_CHECK)/flat_$(pair).tsv:$(HANDOFF_CHECK)/model_$(pair).tsv)

# Each case changes a copy of the models, and the check must then fail with
# the message in its expect file.
handoff-check-cases: $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_CHECK)/flat_$(pair).tsv)
	@for case in tests/cases/handoff_*; do \
	  name=$$(basename $$case); \
	  echo "running handoff-check on $$case, which must fail"; \
	  rm -rf $(HANDOFF_WORK)/$$name && mkdir -p $(HANDOFF_WORK)/$$name; \
	  for pair in $(HANDOFF_PAIRS); do cp $(HANDOFF_CHECK)/flat_$$pair.tsv $(HANDOFF_WORK)/$$name/; done; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK=$(HANDOFF_WORK)/$$name \
	    HANDOFF_MODEL_EDIT=$$case/edit.py > $(HANDOFF_WORK)/$$name/check.log 2>&1; then \
	    echo "FAIL  $$case passed handoff-check"; exit 1; \
	  fi; \
	  if ! grep -qF -f $$case/expect $(HANDOFF_WORK)/$$name/check.log; then \
	    tail -20 $(HANDOFF_WORK)/$$name/check.log; \
	    echo "FAIL  $$case failed for another reason than: $$(cat $$case/expect)"; exit 1; \
	  fi; \
	  grep -E '^FAIL' $(HANDOFF_WORK)/$$name/check.log | head -5; \
	  echo "$$case failed as expected"; \
	done
