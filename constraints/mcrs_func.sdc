# MCRS functional mode

set_cmd_units -time ps -capacitance fF

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_tx -period 2560 [get_ports clk_tx]
create_clock -name clk_rx0 -period 2559.7 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 2559.7 [get_ports clk_rx1]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

# 3% of the period for setup, rounded up to a tenth of a ps
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 76.8 [get_clocks {clk_tx clk_rx0 clk_rx1}]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their cells carry 10% instead.
set fakerams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -early 0.90 $fakerams
set_timing_derate -cell_delay -late 1.10 $fakerams

# Hold scan shift off, since this mode times the functional paths.
set_case_analysis 0 [get_ports scan_en]
# Take the domain resets from their synchronizers, as outside test.
set_case_analysis 0 [get_ports test_mode]

# boundary drivers and loads
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# MAC transmit and receive, north edge
set core [at_mean_arrival clk_core]
set mac_inputs [get_ports {mac_tx_valid mac_tx_data* mac_tx_ctrl*}]
set mac_outputs [get_ports {mac_tx_ready mac_tx_llid* mac_rx_*}]
set_input_delay {*}$core -max 450 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 450 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# grant port, north edge
set grant_inputs [get_ports -filter "direction == input" grant_*]
set_input_delay {*}$core -max 500 $grant_inputs
set_input_delay {*}$core -min 0 $grant_inputs
set_output_delay {*}$core -max 500 [get_ports grant_ready]
set_output_delay {*}$core -min 0 [get_ports grant_ready]

# PCS receive, south edge, each channel on its own recovered clock
set rx0 [at_mean_arrival clk_rx0]
set_input_delay {*}$rx0 -max 1100 [get_ports pcs_rx0_*]
set_input_delay {*}$rx0 -min 0 [get_ports pcs_rx0_*]
set rx1 [at_mean_arrival clk_rx1]
set_input_delay {*}$rx1 -max 1100 [get_ports pcs_rx1_*]
set_input_delay {*}$rx1 -min 0 [get_ports pcs_rx1_*]

# PCS transmit, south edge
set tx [at_mean_arrival clk_tx]
set_output_delay {*}$tx -max 1200 [get_ports {pcs_tx0_* pcs_tx1_*}]
set_output_delay {*}$tx -min 0 [get_ports {pcs_tx0_* pcs_tx1_*}]

# register port, west edge
set reg [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg -max 5000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 5000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# test port, east edge
# The tester ties the chain inputs low outside test, and with scan_en low no
# flop reads them.
set_case_analysis 0 [get_ports scan_in*]
# Each chain output follows the last flop of its chain, which nobody samples
# in this mode, so it keeps only a bound.
set_max_delay 1000 -to [get_ports scan_out*]

# Crossings. All five clocks are asynchronous. Each path from one domain into
# another ends at a synchronizer or at a register that a synchronized pointer
# or handshake qualifies, so it needs only a bound on its delay and no hold
# check. The 1 ns bound keeps pointer bits close and the data ahead of its
# qualifier.

# Reset ports, asynchronous. Each reaches the first stage of the reset
# synchronizers that take it and the test select beside them. With test_mode
# at 0 the select holds the port off the domain reset, but synthesis does not
# carry that value through the kept inverter, so the bound covers the select.
set reset_ports [get_ports {rst_core_n rst_tx_n rst_rx0_n rst_rx1_n rst_reg_n}]
# bound every path from the reset ports
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# no hold relation with any clock
set_false_path -hold -from $reset_ports

# Crossings between the domains, shared with the shift mode
source [file join [file dirname [file normalize [info script]]] mcrs_crossings.sdc]
