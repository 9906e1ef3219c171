# Timing model of one mode at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
set name mcrs_${mode}_[string tolower $corner]

# read the routed design with this corner's parasitics alone
puts "Hand-off model: $mode at $corner from $::env(HANDOFF_SDC)"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Refuse an SDC with a driving cell, because the model would count the clock
# port's driver into every arc.
set handle [open $::env(HANDOFF_SDC)]
if { [regexp -line {^\s*set_driving_cell} [read $handle]] } {
  error "$::env(HANDOFF_SDC) sets a driving cell"
}
close $handle
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name $name -cell_name mcrs $output.raw

# put the notes under the first line
set handle [open $output.raw]
set lines [split [read $handle] "\n"]
close $handle
set notes [list \
  "/* MCRS block, $mode mode, $corner corner, with the parasitics of the routed database." \
  "   Written by flow/handoff_model.tcl from the stand-alone SDC of this mode and corner," \
  "   without set_driving_cell." \
  "   Arcs through the SRAM macros are estimates, because the SRAM views are typical only." \
  "   Check arcs carry the block's on-chip variation derates, delay arcs do not: derate" \
  "   this cell as any other in the parent. */"]
set handle [open $output w]
puts $handle [join [concat [lrange $lines 0 0] $notes [lrange $lines 1 end]] "\n"]
close $handle
file delete $output.raw
puts "Hand-off model: wrote $output"
