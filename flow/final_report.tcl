# Final report settings

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# at zero, and the supply analysis stops on a grid that uses them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
