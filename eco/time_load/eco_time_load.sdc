# Time-load patch, in ps

create_clock -name clk_core -period 1000 [get_ports clk]

# Register values reach the patch from QN pins through the routed nets of
# the block, which leave less of the cycle than the patch alone shows.
set_input_delay 700 -clock clk_core [all_inputs]

# Old next values come from D pins, at the end of their cones. The flags of
# the transmit buffers arrived at about 1.09 ns at SS in the routed 1.0
# block, so each must meet the patch in its last gate. The head start that
# the buffers compare arrives earlier, behind the head register's mux.
set_input_delay 880 -clock clk_core [get_ports *_next*]
set_input_delay 600 -clock clk_core [get_ports {start0_next* start1_next*}]

# the outputs go straight to D pins
set_output_delay 30 -clock clk_core [all_outputs]
