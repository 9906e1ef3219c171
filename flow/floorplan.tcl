# Block outline

# The core holds the standard cells, as they will be after scan, and the eight
# macros at 53% utilization, with its width exactly twice its height. The
# netlist at FIFO depth 24 has 7,475 um2 of cells after scan and 4,309 um2 of
# macros, so 22,234 um2 and 210.9 by 105.4 um, rounded up to 391 rows: 211.14
# by 105.57 um.
set utilization 0.53
set row_height 0.27

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# add up cells and macros
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # count each plain flop at the size of its scan twin
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive flavor] } {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if { $twin == "NULL" } {
      utl::error FLW 901 "No scan twin for [$master getName]"
    }
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $twin_area - $area}]
    incr flop_count
  }
}

# size the core
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / 2.0) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {2.0 * $core_height}]

# Keep 8 rows of margin above and below and twice that at the sides, so that the
# die is 2:1 as well and the core's corner lies on both the row and the M4 track grid.
set margin_y [expr {8 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# report the derivation
puts [format "Outline: %.1f um2 of cells after scan (%d flops), %.1f um2 of macros" \
  $cell_area $flop_count $macro_area]
puts [format "Outline: core %.3f x %.3f um (%d rows), utilization %.2f%%, die %.3f x %.3f um" \
  $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height]
