# Synthesis and equivalence rules

SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mcrs.v

# The FIFO depth is the RTL's default, read from rtl/mcrs.sv, unless make's
# command line gives another for a trial (make synth FIFO_DEPTH=14 SYNTH_DIR=...).
RTL_FIFO_DEPTH := $(shell sed -n 's/^[[:space:]]*parameter int FIFO_DEPTH = \([0-9][0-9]*\)[[:space:]]*,\{0,1\}[[:space:]]*$$/\1/p' rtl/mcrs.sv)
FIFO_DEPTH ?= $(if $(filter 1,$(words $(RTL_FIFO_DEPTH))),$(RTL_FIFO_DEPTH),$(error \
  the FIFO depth is not given and rtl/mcrs.sv has no single "parameter int FIFO_DEPTH = N" line to read it from))
CLOCK_PORTS := clk_core clk_tx clk_rx0 clk_rx1 clk_reg

# RTL in design order, from design.json once it lists the files
RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/mcrs_pkg.sv $(filter-out rtl/mcrs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Slow-corner views, in the order that synthesis reads them
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,L SL,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib \
  SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)) \
  $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x34.lib

# synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

# Record the depth, touching the file only when it changes, so that a netlist
# of another depth is synthesized again before the equivalence check reads it.
.PHONY: synth_force
synth_force:

$(SYNTH_DIR)/fifo_depth: synth_force
	@mkdir -p $(@D)
	@echo $(FIFO_DEPTH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: FIFO_DEPTH $(FIFO_DEPTH) in $(SYNTH_DIR)"; fi

$(SYNTH_NETLIST): tools/synth.tcl constraints/mcrs_func.sdc $(RTL_FILES) $(SYNTH_DIR)/fifo_depth
	@echo "synthesis of mcrs at FIFO_DEPTH $(FIFO_DEPTH) into $(SYNTH_DIR)"
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_DIR)/run.json
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(FIFO_DEPTH) $(RTL_FILES) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log | grep -E '^(instances|Note: \[FLOW-04|Warning|ERROR)'
	@grep -q '"exit_code": *0' $(SYNTH_DIR)/run.json
	@cat $(SYNTH_DIR)/reports/summary.txt

# Equivalence of a netlist with the RTL. The checker refuses paths through a
# link and inputs in its working folder, so each job runs in the real folder
# with its inputs one level below. STRIP_PORTS names outputs that the netlist
# drives and the RTL ties off (the scan chains after layout).
EQ_ROOT = $(abspath $(shell mkdir -p $(SYNTH_DIR) && realpath $(SYNTH_DIR)))

define equivalence
	@echo "equivalence of $(2) with the RTL in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top mcrs -G FIFO_DEPTH=$(FIFO_DEPTH) $(addprefix --lib ,$(ASAP7_SS_LIBS)) \
	  $(addprefix --remove-port ,$(3)) --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL_FILES) \
	  > $(1)/ref.log 2>&1
	python3 scripts/eq_strip_ports.py $(2) $(1)/in/netlist.v mcrs $(3)
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: mcrs"; \
	  echo "verilog_design2_top: mcrs"; \
	  echo "liberty_files: $(call yaml_list,$(ASAP7_SS_LIBS))"; \
	  echo "mode: replace"; \
	  echo "coarse_cells: true"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.found; then \
	    echo "# The RTL leaves some values free (ref.found): any value passes there"; \
	    echo "golden_x: dont_care"; \
	  else \
	    echo "golden_x: free"; \
	  fi; \
	  echo "clock: $(call yaml_list,$(CLOCK_PORTS))"; \
	  echo "# Five asynchronous clocks: the glitch and crossing guard cannot judge"; \
	  echo "# them, and sign-off checks the crossings on the final netlist"; \
	  echo "control_rule: off"; \
	  echo "# Scan shifts only with scan_en high, which the RTL does not model"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eq.log"; } > $(1)/job.yaml
	cd $(1); status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -E 'Verdict' run.log || tail -5 run.log; \
	  echo "equivalence exit status $$status (only 0 passes)"; \
	  test $$status -eq 0
endef

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

.PHONY: eq eq-placed
eq: $(SYNTH_NETLIST)
	$(call equivalence,$(EQ_ROOT)/eq,$(SYNTH_NETLIST),)

# The flow's last netlist before routing, with the scan chains stitched, is
# written afresh from the placed database. A missing database fails here
# rather than starting the flow again.
PLACED_DB ?= build/layout/3_place.odb
PLACED_NETLIST := $(SYNTH_DIR)/placed/3_place.v

eq-placed: $(SYNTH_NETLIST)
	@test -f $(PLACED_DB) || { echo "no placed database $(PLACED_DB)"; exit 1; }
	@mkdir -p $(dir $(PLACED_NETLIST)) && rm -f $(PLACED_NETLIST)
	echo 'read_db $(PLACED_DB); write_verilog $(PLACED_NETLIST); exit' | \
	  laypnr -no_init -no_splash -threads 1 > $(dir $(PLACED_NETLIST))write.log 2>&1
	@test -s $(PLACED_NETLIST) || { cat $(dir $(PLACED_NETLIST))write.log; exit 1; }
	$(call equivalence,$(EQ_ROOT)/eq_placed,$(PLACED_NETLIST),scan_out)
