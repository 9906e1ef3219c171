# Well taps

source [file join [file dirname [info script]] plan.tcl]

# Taps every 20 um, so that no cell is more than about 10 um from one; the
# macros' keep-outs cut the rows beside them.
tapcell -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::plan_halo \
  -halo_width_y $::plan_halo
