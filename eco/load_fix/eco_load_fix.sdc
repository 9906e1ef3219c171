# Load-fix patch, in ps

create_clock -name clk_core -period 1000 [get_ports clk]

# Register values reach the patch from QN pins through the routed nets of
# the block, which leave less of the cycle than the patch alone shows.
set_input_delay 700 -clock clk_core [all_inputs]

# Old next values come from D pins, at the end of their cones, so each must
# meet the patch in its last gate. The deadline compare arrived at about
# 0.93 ns at SS in the routed 1.1 block.
set_input_delay 900 -clock clk_core [get_ports *_next]

# the outputs go straight to D pins
set_output_delay 30 -clock clk_core [all_outputs]
