# Block outline

# The outline was fixed at RTL freeze: 392 rows at 53% of the frozen netlist
# after scan and the eight macros, a 2:1 core with 8 rows of margin above and
# below and twice that at the sides. Integration plans with these numbers, so
# they stay fixed while the netlist changes.
set die_width 220.320
set die_height 110.160
set core_x 4.320
set core_y 2.160
set core_width 211.680
set core_height 105.840

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Compare with the outline that this netlist would give. Each plain flop is
# counted at the size of its scan twin, as after the scan swap.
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

# size the core this netlist would need
set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_rows [expr {int(ceil(sqrt($derived_area / 2.0) / $row_height))}]

# report the comparison
puts [format "Outline: %.1f um2 of cells after scan (%d flops), %.1f um2 of macros" \
  $cell_area $flop_count $macro_area]
puts [format "Outline: fixed core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height [expr {int(round($core_height / $row_height))}] $die_width $die_height]
puts [format "Outline: this netlist fills %.2f%% of the fixed core, and %d rows at %.0f%% would be its own" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $derived_rows [expr {100.0 * $utilization}]]
