# MCRS scan shift mode

set_cmd_units -time ps -capacitance fF

# clocks, every port at the tester's 100 MHz
foreach clock {clk_core clk_tx clk_rx0 clk_rx1 clk_reg} {
  create_clock -name $clock -period 10000 [get_ports $clock]
}

# 3% of the period for setup
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells carry 10% instead.
set fakerams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -early 0.90 $fakerams
set_timing_derate -cell_delay -late 1.10 $fakerams

# Shift: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the domain resets straight from the ports.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_tx_n rst_rx0_n rst_rx1_n rst_reg_n}]

# boundary drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan chains, east edge. Each chain stays in one domain: chains 0 to 9 on
# clk_core, 10 and 11 on clk_rx0, 12 and 13 on clk_rx1, 14 on clk_tx and 15 on
# clk_reg.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
                  clk_rx0 clk_rx0 clk_rx1 clk_rx1 clk_tx clk_reg}
for {set chain 0} {$chain < 16} {incr chain} {
  set tester [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$tester -max 3000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$tester -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$tester -max 3000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$tester -min 0 [get_ports "scan_out\[$chain\]"]
}

# The tester holds the functional inputs still while the chains shift.
set_case_analysis 0 [get_ports {mac_tx_valid mac_tx_data* mac_tx_ctrl* grant_valid grant_time* grant_channel grant_start* grant_length* grant_llid* pcs_rx0_* pcs_rx1_* reg_req reg_write reg_addr* reg_wdata*}]
# Functional outputs move with the flops that shift, and the tester ignores
# them, so they keep only a bound.
set_max_delay 1000 -to [get_ports {mac_tx_ready mac_tx_llid* mac_rx_* grant_ready pcs_tx0_* pcs_tx1_* reg_ack reg_rdata*}]

# Functional crossings carry nothing while the chains shift, because every
# flop takes its chain input. They keep the functional bound and no hold
# check, as in the functional mode.
source [file join [file dirname [file normalize [info script]]] mcrs_crossings.sdc]
