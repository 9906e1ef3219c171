# Gray pointer register moved away

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# move bit 5 of receive channel 1's write pointer 40 um from its synchronizer
foreach inst [$block getInsts] {
  if { [string match {u_rx_elastic1.write_code\\\[5\\\]*} [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 40 * $dbu}] $y
  }
}
