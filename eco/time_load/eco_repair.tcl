# Time-load ECO: timing repair with new cells only

set out_dir $::env(ECO_OUT_DIR)
set_thread_count $::env(ECO_THREADS)

# read the routed ECO database with the sign-off parasitics of both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
source $::env(ECO_ROUTE_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# report the whole design before repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Keep every cell of the database as it is, so that repair adds cells only
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}
set_dont_touch [get_cells *]

# Repair without moving cells or touching the clock tree, and pad no end
# that already meets the hold margin. Margins are in ps, as the libraries.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap \
  -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_gate_cloning -skip_pin_swap \
  -skip_cell_moves -skip_placing_again -skip_last_gasp
unset_dont_touch [get_cells *]

# Find what repair added, and take fill out only where those cells stand
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    lappend added $inst
  }
}
puts "ECO: repair added [llength $added] cells"
if { [llength $added] == 0 } {
  write_db $out_dir/eco_repaired.odb
  exit
}
set fill_removed 0
if { [llength $added] > 0 } {
  foreach inst [$block getInsts] {
    if { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    foreach new $added {
      lassign [$new getLocation] x y
      if { [$box xMax] > $x - 2 * $dbu && [$box xMin] < $x + 2 * $dbu \
             && [$box yMax] > $y - $dbu && [$box yMin] < $y + $dbu } {
        odb::dbInst_destroy $inst
        incr fill_removed
        break
      }
    }
  }
}
puts "ECO: $fill_removed fill and decap cells taken out around them"

# Legalize the added cells with every other cell locked
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {name status} $existing {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# Reroute the nets that repair touched
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0 } {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
detailed_route -output_drc $out_dir/route_drc_repair.rpt -verbose 1

filler_placement -prefix eco_fill_ $::env(ECO_FILL_CELLS)
global_connect
write_db $out_dir/eco_repaired.odb
