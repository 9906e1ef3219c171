# Misplaced macro and pin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# turn the west deskew data macro's pins away from the core and open a 5 um gap at its outer edge
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" && [string match *u_rx_deskew0* [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [expr {$x + 5 * $dbu}] $y
  }
}

# move reg_req to the east edge
set bterm [$block findBTerm reg_req]
set old [lindex [$bterm getBPins] 0]
set layer [[lindex [$old getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $old
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set y [expr {round(40.012 * $dbu)}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - round(0.144 * $dbu)}] [expr {$y - round(0.012 * $dbu)}] \
  [$die xMax] [expr {$y + round(0.012 * $dbu)}]
$bpin setPlacementStatus PLACED
