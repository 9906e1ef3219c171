# MCRS layout configuration

export DESIGN_NAME = mcrs
export PLATFORM = asap7

export MCRS_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export MCRS_FLOW = $(MCRS_ROOT)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(MCRS_ROOT)/build/synth/mcrs.v
export SDC_FILE ?= $(MCRS_ROOT)/constraints/mcrs_func.sdc

# libraries, LVT first and SLVT allowed
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(MCRS_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MCRS_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(MCRS_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(MCRS_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MCRS_FLOW)/regions.tcl
export TAPCELL_TCL = $(MCRS_FLOW)/tapcell.tcl
export PDN_TCL = $(MCRS_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MCRS_FLOW)/pdn_check.tcl

# routing layers, signals on M1 to M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement, with the target density above the placed utilization
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(MCRS_FLOW)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(MCRS_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(MCRS_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(MCRS_FLOW)/report_clocks.tcl

# clock trees, with timing repair after them at both corners
export PRE_CTS_TCL = $(MCRS_FLOW)/cts.tcl
# flow/cts.tcl builds the trees, so the flow's own call only keeps them
export CTS_ARGS = -keep_tree -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MCRS_FLOW)/post_cts.tcl
export MCRS_SDC_FILE ?= $(MCRS_ROOT)/constraints/mcrs_func.sdc
export HOLD_SLACK_MARGIN = 10
# Repair setup to 40 ps in the flow's own timing: the receive counters
# (u_rx_elastic0.read_data into u_regs.rx_counts) ended at +35 ps there and
# +39.6 ps at sign-off in the first 2.0 layout, against release 1.0's +77.3 ps.
export SETUP_SLACK_MARGIN = 40
# Keep 10% under the kit's 320 ps slew limit: a scan hop into
# u_rx_header_check0 reached 323.6 ps at sign-off in that layout.
export SLEW_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(MCRS_FLOW)/padding.tcl
export POST_DETAIL_ROUTE_TCL = $(MCRS_FLOW)/route_hold.tcl
export PRE_FINAL_REPORT_TCL = $(MCRS_FLOW)/final_report.tcl
export GDS_ALLOW_EMPTY = fakeram.*
