# Forward-load ECO: timing repair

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

# Bar the cells that the flow bars, or repair places HB1xp67 buffers.
set_dont_use $::env(ECO_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# report the whole design before repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Keep every cell as it is but the gates of this patch (eco_cell_* and its
# input buffers eco_buffer_*), which repair may resize. Cells of 2.1 stay as
# they are.
set existing [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_touch [get_cells *]
set own_gates [get_cells -quiet {eco_cell_* eco_buffer_*}]
if { [llength $own_gates] > 0 } {
  unset_dont_touch $own_gates
}
puts "ECO: [llength $own_gates] gates of the patch open to repair"

# Repair by resizing the patch's gates and by new buffers only, and only
# where the design misses a margin. Margins are in ps, as the libraries.
# Clone no gate and remove no buffer, since either would change a cell of
# the frozen layout. The router's hold repair also pads every end that
# meets hold narrowly, so it runs only where an end misses the margin.
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts "ECO: worst setup slack [format %.1f $worst_setup] ps, worst hold slack [format %.1f $worst_hold] ps"
global_route -start_incremental
if { $worst_setup < $::env(ECO_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap \
    -skip_last_gasp -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
}
if { $worst_hold < $::env(ECO_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -skip_pin_swap \
    -skip_last_gasp -skip_buffer_removal
}
unset_dont_touch [get_cells *]

# List every cell that repair added, resized or removed
set added {}
set resized {}
set changes [open $out_dir/repair_changes.txt w]
puts $changes "cell\told master\tnew master"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $existing $name] } {
    lappend added $inst
    puts $changes "$name\t-\t$master"
    puts "ECO: added $name $master"
  } elseif { [dict get $masters $name] ne $master } {
    lappend resized $inst
    puts $changes "$name\t[dict get $masters $name]\t$master"
    puts "ECO: resized $name [dict get $masters $name] -> $master"
  }
}
set removed 0
foreach name [dict keys $existing] {
  if { [$block findInst $name] eq "NULL" } {
    puts $changes "$name\t[dict get $masters $name]\t-"
    puts "ECO: removed $name [dict get $masters $name]"
    incr removed
  }
}
close $changes
puts "ECO: repair added [llength $added] cells, resized [llength $resized] and removed $removed"
set changed [concat $added $resized]
if { [llength $changed] == 0 } {
  write_db $out_dir/eco_repaired.odb
  exit
}

# Take fill out only where the added and resized cells stand
proc clear_fill { cells half_width half_height } {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    foreach cell $cells {
      lassign [$cell getLocation] x y
      if { [$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width \
             && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height } {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

set fill_removed [clear_fill $changed [expr {2 * $dbu}] $dbu]
puts "ECO: $fill_removed fill and decap cells taken out around them"

# Legalize the added and resized cells with every other cell locked. Only
# the patch's own gates can be resized, and they are new in this release.
set free [dict create]
foreach cell $changed {
  dict set free [$cell getName] 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $free [$inst getName]] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}

# Widen the cleared box and try again where the gaps are too narrow
set attempt 1
while { [catch {detailed_placement} message] } {
  if { $attempt == 3 } {
    error "ECO: repair cells not legalized after $attempt attempts: $message"
  }
  set scale [expr {2 ** $attempt}]
  set removed [clear_fill $changed [expr {2 * $scale * $dbu}] [expr {$scale * $dbu}]]
  puts "ECO: legalization failed, $removed more fill cells taken out within [expr {2 * $scale}] um"
  incr attempt
}
foreach {name status} $existing {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# Reroute every net of the added and resized cells
set touched [dict create]
foreach cell $changed {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
detailed_route -output_drc $out_dir/route_drc_repair.rpt -verbose 1

# Return the signal nets named in a DRC report, and how many violations it holds.
proc violation_nets { report } {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set names $name 1
    }
  }
  return [list [dict keys $names] [regexp -all {violation type:} $text]]
}

# The router leaves violations against wires of neighbours that it kept.
# Reroute every signal net in the report, a few times at most.
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [violation_nets $out_dir/route_drc_repair.rpt] names count
  if { $count == 0 } {
    break
  }
  puts "ECO: $count routing violations, rerouting [llength $names] nets again"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair_$pass.rpt
  detailed_route -output_drc $out_dir/route_drc_repair.rpt -verbose 1
}
lassign [violation_nets $out_dir/route_drc_repair.rpt] names count
if { $count > 0 } {
  write_db $out_dir/eco_repaired_violations.odb
  error "ECO: $count routing violations left, listed in $out_dir/route_drc_repair.rpt"
}
puts "ECO: routed with no violation"

filler_placement -prefix eco_fill_ $::env(ECO_FILL_CELLS)
global_connect
write_db $out_dir/eco_repaired.odb
