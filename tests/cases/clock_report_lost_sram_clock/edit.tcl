# SRAM clock pin left off the tree

# Take one SRAM's clock pin off its net, as a tree built without the macros
# would leave it. The report must miss the macro among the clk_core sinks.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    [$inst findITerm clk] disconnect
    puts "Case: [$inst getName] clk disconnected"
    break
  }
}
