# MCRS crossings between clock domains

# receive elastic FIFOs, receive clock to core
foreach channel {0 1} {
  set fifo u_rx_elastic$channel
  set write_code [get_cells $fifo.write_code*]
  set write_first [get_cells $fifo.u_write_code_sync.first*]
  set read_code [get_cells $fifo.read_code*]
  set read_first [get_cells $fifo.u_read_code_sync.first*]
  set entries [get_cells $fifo.g_entry*.value*]
  set read_register [get_cells [list $fifo.read_restart* $fifo.read_lost* $fifo.read_ctrl* $fifo.read_data*]]
  set toggle [get_cells $fifo.overflow_toggle*]
  set toggle_first [get_cells $fifo.u_overflow_sync.first*]

  # Gray write pointer into the core synchronizer
  set_max_delay 1000 -ignore_clock_latency -from $write_code -to $write_first
  # no hold relation between the two clocks
  set_false_path -hold -from $write_code -to $write_first

  # Gray read pointer back into the receive synchronizer
  set_max_delay 1000 -ignore_clock_latency -from $read_code -to $read_first
  # no hold relation between the two clocks
  set_false_path -hold -from $read_code -to $read_first

  # FIFO words through the core read mux, qualified by the write pointer
  set_max_delay 1000 -ignore_clock_latency -from $entries -to $read_register
  # no hold relation between the two clocks
  set_false_path -hold -from $entries -to $read_register

  # overflow toggle into the core
  set_max_delay 1000 -ignore_clock_latency -from $toggle -to $toggle_first
  # no hold relation between the two clocks
  set_false_path -hold -from $toggle -to $toggle_first
}

# transmit crossing FIFOs, core to transmit clock
foreach channel {0 1} {
  set fifo u_tx_cdc$channel
  set write_gray [get_cells $fifo.write_gray*]
  set write_first [get_cells $fifo.u_write_sync.first*]
  set read_gray [get_cells $fifo.read_gray*]
  set read_first [get_cells $fifo.u_read_sync.first*]
  set entries [get_cells $fifo.g_entry*.stored*]

  # Gray write pointer into the transmit synchronizer
  set_max_delay 1000 -ignore_clock_latency -from $write_gray -to $write_first
  # no hold relation between the two clocks
  set_false_path -hold -from $write_gray -to $write_first

  # Gray read pointer back into the core synchronizer
  set_max_delay 1000 -ignore_clock_latency -from $read_gray -to $read_first
  # no hold relation between the two clocks
  set_false_path -hold -from $read_gray -to $read_first

  # FIFO words through the transmit-side read mux, qualified by the write pointer
  set_max_delay 1000 -ignore_clock_latency -from $entries -to [get_clocks clk_tx]
  # no hold relation between the two clocks
  set_false_path -hold -from $entries -to [get_clocks clk_tx]

  # underrun toggle into the core
  set toggle [get_cells u_tx_egress$channel.underrun_toggle*]
  set toggle_first [get_cells u_tx_egress$channel.u_underrun_sync.first*]
  set_max_delay 1000 -ignore_clock_latency -from $toggle -to $toggle_first
  # no hold relation between the two clocks
  set_false_path -hold -from $toggle -to $toggle_first
}

# Domain resets into the other side of each crossing FIFO, from the
# synchronized reset of one domain into a reset synchronizer of the other
foreach {source target} {
  u_core_reset_sync u_core_reset_tx_sync
  u_core_reset_sync u_core_reset_rx0_sync
  u_core_reset_sync u_core_reset_rx1_sync
  u_tx_reset_sync u_tx_reset_core_sync
  u_rx0_reset_sync u_rx0_reset_core_sync
  u_rx1_reset_sync u_rx1_reset_core_sync
} {
  set reset_source [get_cells $source.stage*]
  set reset_target [get_cells $target.stage*]
  # into the first stage of the far synchronizer
  set_max_delay 1000 -ignore_clock_latency -from $reset_source -to $reset_target
  # no hold relation between the two clocks
  set_false_path -hold -from $reset_source -to $reset_target
}

# register port, four-phase handshake between clk_reg and clk_core
set request [get_cells u_reg_port.request*]
set request_first [get_cells u_regs.u_request_sync.first*]
set acknowledge [get_cells u_regs.acknowledge*]
set acknowledge_first [get_cells u_reg_port.u_acknowledge_sync.first*]
set access [get_cells {u_reg_port.write* u_reg_port.address*}]
set access_core [get_cells u_regs.access_*]
set read_data [get_cells u_regs.read_data*]
set read_data_reg [get_cells u_reg_port.reg_rdata*]

# request into the core synchronizer
set_max_delay 1000 -ignore_clock_latency -from $request -to $request_first
# no hold relation between the two clocks
set_false_path -hold -from $request -to $request_first

# acknowledge into the register-clock synchronizer
set_max_delay 1000 -ignore_clock_latency -from $acknowledge -to $acknowledge_first
# no hold relation between the two clocks
set_false_path -hold -from $acknowledge -to $acknowledge_first

# address and write data, held from request to acknowledge and taken by the core
set_max_delay 1000 -ignore_clock_latency -from $access -to $access_core
# no hold relation between the two clocks
set_false_path -hold -from $access -to $access_core

# read data, held by the core until the request falls
set_max_delay 1000 -ignore_clock_latency -from $read_data -to $read_data_reg
# no hold relation between the two clocks
set_false_path -hold -from $read_data -to $read_data_reg
