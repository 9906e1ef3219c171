# Forward-load patch, in ps

create_clock -name clk_core -period 1000 [get_ports clk]

# Register values reach the patch from QN pins through a buffer at each
# register and the routed nets of the block, which leave less of the cycle
# than the patch alone shows. The walk's jump runs from the position's
# registers through the patch to the walk's D pins.
set_input_delay 700 -clock clk_core [all_inputs]

# Old next values come from D pins, at the end of their cones, so each must
# meet the patch in its last gate. The next value of ending is a short AND
# of flops and the reset, and selects the walk's jump.
set_input_delay 850 -clock clk_core [get_ports *_next]
set_input_delay 500 -clock clk_core [get_ports ending_next]

# the outputs go straight to D pins
set_output_delay 30 -clock clk_core [all_outputs]
