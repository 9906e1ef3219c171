# Placement fences

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_core_box] core_x1 core_y1 core_x2 core_y2
set pair_width [plan_pair_width]
set macro_height [plan_macro_height]

# Fence the cells of one unit into a box that grows from a corner (x, y) in
# direction dx, dy, sized for its cells at the given density. The Gray pointer
# registers and their first synchronizer stages are in the unit, so each bus
# stays next to its array.
proc fence_unit { unit x y width dx dy height_limit density } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![regexp "^${unit}\[./\]" [$inst getName]] } {
      continue
    }
    lappend cells $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if { [llength $cells] == 0 } {
    utl::error FLW 906 "Unit $unit has no cells to fence"
  }
  set height [expr {$area / $density / $width}]
  if { $height > $height_limit } {
    utl::error FLW 907 [format "Unit %s needs %.1f um of height, %.1f um are free" \
      $unit $height $height_limit]
  }
  set x2 [expr {$x + $dx * $width}]
  set y2 [expr {$y + $dy * $height}]
  set box [list [expr {min($x, $x2)}] [expr {min($y, $y2)}] [expr {max($x, $x2)}] [expr {max($y, $y2)}]]

  set region [odb::dbRegion_create $block fence_$unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region group_$unit]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Fence %-14s %5d cells, %7.1f um2 in %.2f %.2f %.2f %.2f" \
    $unit [llength $cells] $area {*}$box]
}

set density 0.55

# Elastic FIFOs stand in the south corners below their deskew pairs, by the
# PCS receive pins. Eight rows below each fence stay free for the port
# buffers, which join no group: above the fence, each receive bit would cross
# it twice.
set port_rows [expr {8 * 0.27}]
set elastic_y [expr {$core_y1 + $port_rows}]
set elastic_limit [expr {$core_y2 - $macro_height - 2.0 * $::plan_halo - $elastic_y}]
set elastic_width [expr {$pair_width - $::plan_halo}]
fence_unit u_rx_elastic0 $core_x1 $elastic_y $elastic_width 1 1 $elastic_limit $density
fence_unit u_rx_elastic1 $core_x2 $elastic_y $elastic_width -1 1 $elastic_limit $density

# Transmit crossing FIFOs stand on top of their transmit pairs, near the PCS
# transmit pins. The middle of the die stays free for the core clock's trunk.
set cdc_y [expr {$core_y1 + $macro_height + $::plan_halo}]
set cdc_limit [expr {($core_y2 - $cdc_y) / 2.0}]
fence_unit u_tx_cdc0 [expr {$core_x1 + $pair_width}] $cdc_y $pair_width 1 1 $cdc_limit $density
fence_unit u_tx_cdc1 [expr {$core_x2 - $pair_width}] $cdc_y $pair_width -1 1 $cdc_limit $density

# Keep global placement off the die centre, where the core clock's trunk will
# stand. The blockage is soft, so the legalizer can still put the trunk's
# buffers there.
set die [$block getDieArea]
set trunk [expr {round(5.0 * $dbu)}]
set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
set blockage [odb::dbBlockage_create $block [expr {$die_x - $trunk}] [expr {$die_y - $trunk}] \
  [expr {$die_x + $trunk}] [expr {$die_y + $trunk}]]
$blockage setSoft
