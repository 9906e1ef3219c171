# Hold repair on the routed design

# Repair hold once more on the extracted wires. The repair after global
# route aims at 10 ps, but detailed routing takes up to 5 ps from it, and
# sign-off's fast corner read 3 ps less again, which left the grant_llid port
# registers 1.8 ps over in the 2.0 netlist. Raising the margin after global
# route instead padded 10,908 ends, so only the ends that the routed wires
# bring under the margin are padded here.
set route_hold_margin 10

# time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 2

# note every cell and its master before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Pad the ends under the margin with buffers alone, without moving or
# resizing a routed cell, so that only the new cells' nets need routing.
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_dont_touch [get_cells *]
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -skip_gate_cloning -skip_pin_swap \
  -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_buffer_removal -copy_registers off
unset_dont_touch [get_cells *]

# list the added cells
set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend added $inst
  } elseif { [lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName] } {
    error "Route hold: [$inst getName] was resized"
  }
}
puts "Route hold: [llength $added] buffers added"

# Legalize the new buffers with every routed cell locked, then give each
# cell its placement status back.
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $before {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus [lindex $state 0]
  }
}
check_placement

# Route every net of the new buffers again, from scratch
set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $rerouted [$net getName]] } {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "Route hold: [dict size $rerouted] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

# report the result on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Size the scan enable tree's buffers up to BUFx4f. Both modes hold scan_en
# constant, so no repair of the flow times that tree, while sign-off checks
# its slew: in one 2.1 layout a BUFx2 drove 26 scan enable pins over 93 um
# at 335 ps, over sign-off's 320 ps, where the flow's extraction read under
# 280 ps. Only the resized cells move, and only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
global_route -start_incremental

# walk the buffers and inverters from the scan_en port
set tree {}
set seen [dict create]
set front [list [[$block findBTerm scan_en] getNet]]
while { [llength $front] > 0 } {
  set front [lassign $front net]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    lappend tree $inst
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
        lappend front [$other getNet]
      }
    }
  }
}

# resize the buffers smaller than BUFx4f
set small {BUFx2 BUFx3}
foreach inst $tree {
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> size vt] && [lsearch -exact $small $size] >= 0 } {
    puts "Route slew: [$inst getName] from $master to BUFx4f_$vt"
    replace_cell [$inst getName] BUFx4f_$vt
  }
}
puts "Route slew: [llength $tree] buffers and inverters in the scan enable tree"

set changed {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend changed $inst
  } elseif { [lindex [dict get $before [$inst getName]] 1] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
puts "Route slew: [llength $changed] cells added or resized"

if { [llength $changed] > 0 } {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && ![dict exists $moving [$inst getName]] && ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name state} $before {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      $inst setPlacementStatus [lindex $state 0]
    }
  }
  check_placement

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $rerouted [$net getName]] } {
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if { $wire ne "NULL" } {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "Route slew: [dict size $rerouted] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
} else {
  global_route -end_incremental
}

# report the result on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
