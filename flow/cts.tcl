# Clock trees

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5, where the trunks run. The platform's estimate
# assumes the thin lower layers.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets until the register trees stand.
# The tree builder would put the macros on a tree of their own, clocked far
# ahead of the registers, and hold repair would then have to make up the gap.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 930 "Macro [$inst getName] has no clock pin on a net"
  }
  lappend ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
if { [llength $::sram_clocks] != 16 } {
  utl::error FLW 931 "Found [expr {[llength $::sram_clocks] / 2}] SRAM clock pins, expected 8"
}
puts "Clock tree: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off for the tree"

# Start the core clock at the die centre. The port net runs from the north
# edge to one buffer there, and the tree is built below that buffer only.
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
  [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set root [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net clk_core -location $centre \
  -buffer_name clk_core_root -net_name clk_core_trunk]
set_dont_touch [get_cells [$root getName]]
set_cts_config -skip_nets clk_core
puts [format "Clock tree: clk_core root %s at %.2f %.2f um" [$root getName] {*}$centre]

# Build the trees. The skew bound keeps the builder from spending skew on
# timing, which it does unbounded.
clock_tree_synthesis -max_skew 40 -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -apply_ndr none

# Keep the buffers below each fenced clock gate inside the fence, then legalize.
puts "Clock tree: [plan_join_fences] tree buffers joined their fences"
plan_report_fences
detailed_placement
