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
  set named [llength $cells]
  foreach inst [unit_logic $cells] {
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts [format "Fence %s takes %d unnamed gates beside its %d named cells" $unit \
    [expr {[llength $cells] - $named}] $named]
  set height [expr {$area / $density / $width}]
  if { $height > $height_limit } {
    utl::error FLW 907 [format "Unit %s needs %.1f um of height, %.1f um are free" \
      $unit $height $height_limit]
  }
  set x2 [expr {$x + $dx * $width}]
  set y2 [expr {$y + $dy * $height}]
  fence_cells $unit $cells [list [expr {min($x, $x2)}] [expr {min($y, $y2)}] \
    [expr {max($x, $x2)}] [expr {max($y, $y2)}]]
}

# Return the unnamed gates that take at least half of their inputs from the
# given cells, taken cone by cone until none is left. Synthesis flattens the
# netlist, so a unit's read mux keeps no unit name. Left outside the fence, the
# mux piles up along its edge, and every mux input crosses that edge. Its
# select lines may come from outside, hence the half.
proc unit_logic { cells } {
  set member [dict create]
  foreach inst $cells {
    dict set member [$inst getName] 1
  }
  set added {}
  set frontier $cells
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || ![$iterm isOutputSignal] } {
          continue
        }
        foreach load [$net getITerms] {
          set candidate [$load getInst]
          set name [$candidate getName]
          if { [dict exists $member $name] || [string first . $name] >= 0 \
            || [[$candidate getMaster] isBlock] || [$candidate getGroup] != "NULL" } {
            continue
          }
          if { [mostly_driven_by_members $candidate $member] } {
            dict set member $name 1
            lappend next $candidate
            lappend added $candidate
          }
        }
      }
    }
    set frontier $next
  }
  return $added
}

# Tell whether member cells drive at least half of a gate's signal inputs.
proc mostly_driven_by_members { inst member } {
  set inputs 0
  set driven 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    incr inputs
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [dict exists $member [[$other getInst] getName]] } {
        incr driven
        break
      }
    }
  }
  return [expr {$inputs > 0 && 2 * $driven >= $inputs}]
}

# Make an exclusive fence of a box in microns for the given cells.
proc fence_cells { name cells box } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set region [odb::dbRegion_create $block fence_$name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region group_$name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Fence %-14s %5d cells, %7.1f um2 in %.2f %.2f %.2f %.2f" \
    $name [llength $cells] $area {*}$box]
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
# transmit pins. The middle of the die stays free for the core clock's trunk,
# and 16 um below the north edge for the MAC and grant port registers.
set cdc_y [expr {$core_y1 + $macro_height + $::plan_halo}]
set cdc_limit [expr {$core_y2 - 16.0 - $cdc_y}]
set cdc_width [expr {$pair_width - $::plan_halo}]
set cdc_inset [expr {$pair_width + $::plan_halo + 0.054}]
# Fill the transmit crossing fences to 50% only. Their write data, read mux
# and scan chains run across the whole fence, and at 55% global routing was
# short of a few horizontal tracks inside them.
set cdc_density 0.5
fence_unit u_tx_cdc0 [expr {$core_x1 + $cdc_inset}] $cdc_y $cdc_width 1 1 $cdc_limit $cdc_density
fence_unit u_tx_cdc1 [expr {$core_x2 - $cdc_inset}] $cdc_y $cdc_width -1 1 $cdc_limit $cdc_density

# Fences and macro keep-outs made so far, as {owner x1 y1 x2 y2} in microns.
proc obstacles { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$region getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
    }
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu) - $::plan_halo}] \
      [expr {[$box yMin] / double($dbu) - $::plan_halo}] [expr {[$box xMax] / double($dbu) + $::plan_halo}] \
      [expr {[$box yMax] / double($dbu) + $::plan_halo}]]
  }
  return $boxes
}

# Return the registers that take or drive the matching ports, with the one
# gate (an enable mux or an output inverter) that may stand between.
proc port_registers { patterns } {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set match 0
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set match 1
      }
    }
    if { $net == "NULL" || !$match } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getGroup] != "NULL" } {
        continue
      }
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        lappend cells $inst
        continue
      }

      # Follow one gate to the registers on its other side: an output's one
      # driver always, an input's loads only where they are few.
      set input [$iterm isInputSignal]
      foreach other [$inst getITerms] {
        set far [$other getNet]
        if { $far == "NULL" || [$other isInputSignal] == $input \
          || $input && [llength [$far getITerms]] > 16 } {
          continue
        }
        foreach next [$far getITerms] {
          set register [$next getInst]
          if { [string match SDFH* [[$register getMaster] getName]] && [$register getGroup] == "NULL" } {
            lappend cells $inst $register
          }
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Fence the port registers of one interface into a strip along its pins, set
# in from the core's edge by the rows that the port buffers need.
proc fence_ports { name patterns edge density } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [plan_core_box] core_x1 core_y1 core_x2 core_y2
  set cells [port_registers $patterns]
  if { [llength $cells] == 0 } {
    utl::error FLW 908 "Interface $name has no port registers"
  }

  # span of the interface's pins along the edge
  set low 1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set along [expr {$edge == "west" ? [$box yMin] : [$box xMin]}]
        set low [expr {min($low, $along / double($dbu))}]
        set high [expr {max($high, $along / double($dbu))}]
      }
    }
  }
  set low [expr {$low - 1.0}]
  set high [expr {$high + 1.0}]

  # shorten the strip where it would run into a fence made before or a keep-out
  set inset [expr {8 * 0.27}]
  foreach obstacle [obstacles] {
    lassign $obstacle owner x1 y1 x2 y2
    switch $edge {
      north { set across [expr {$y2 > $core_y2 - $inset - 4.0}]; set from $x1; set to $x2 }
      south { set across [expr {$y1 < $core_y1 + $inset + 4.0}]; set from $x1; set to $x2 }
      west  { set across [expr {$x1 < $core_x1 + $inset + 4.0}]; set from $y1; set to $y2 }
    }
    if { !$across || $to <= $low || $from >= $high } {
      continue
    }
    if { $from <= $low } {
      set low [expr {$to + 0.27}]
    } elseif { $to >= $high } {
      set high [expr {$from - 0.27}]
    } else {
      utl::error FLW 909 "Port strip $name would enclose $owner"
    }
  }

  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  if { $high - $low < 4.0 } {
    utl::error FLW 910 "Port strip $name has no room along its edge"
  }
  # Round the depth up to whole rows, since the legalizer can't use a part row.
  set depth [expr {max(1.08, $area / $density / ($high - $low))}]
  if { $edge != "west" } {
    set depth [expr {0.27 * ceil($depth / 0.27 - 1e-6)}]
  }
  switch $edge {
    north { set box [list $low [expr {$core_y2 - $inset - $depth}] $high [expr {$core_y2 - $inset}]] }
    south { set box [list $low [expr {$core_y1 + $inset}] $high [expr {$core_y1 + $inset + $depth}]] }
    west  { set box [list [expr {$core_x1 + $inset}] $low [expr {$core_x1 + $inset + $depth}] $high] }
  }
  fence_cells $name $cells $box
}

# Fill the port strips to 40% with registers only. The hold buffers of their
# inputs join them after the tree, and at 50% the MAC transmit strip was 86%
# full before legalization.
set port_density 0.4
fence_ports mac_transmit {mac_tx_*} north $port_density
fence_ports grant {grant_*} north $port_density
# Give the receive valid and LLID registers a strip of their own at the west
# end of the receive pins. In one strip across all 89 receive pins the LLID
# registers were placed toward the merge logic, up to 32.8 um from their pins.
fence_ports mac_receive_control {mac_rx_valid mac_rx_llid*} north $port_density

# Split the receive data and control registers into two strips, the control
# bits with data bits 0 to 31 and data bits 32 to 63 apart. In one strip across
# all 72 of these pins, a register of mac_rx_data[54] was placed toward the
# merge logic, 34.6 um from its pin.
foreach {name first last} {mac_receive_low 0 31 mac_receive_high 32 63} {
  set patterns [expr {$first == 0 ? {mac_rx_ctrl*} : {}}]
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend patterns "mac_rx_data\\\[$bit\\\]"
  }
  fence_ports $name $patterns north $port_density
}
fence_ports pcs_transmit0 {pcs_tx0_*} south $port_density
fence_ports pcs_transmit1 {pcs_tx1_*} south $port_density
fence_ports register_port {reg_*} west $port_density

# Spread the register port's pins over the span that release 1.0 gave them,
# from 48.94 to 62.266 um. The span came from the register port's strip,
# which starts above the receive elastic FIFO fence, but that fence follows
# the synthesized area, and the abstract's pins must stay those of 1.0. The
# strip of release 2.0 starts 0.98 um lower, so its registers stay within
# reach of every pin.
spread_pins [ports_matching {reg_* clk_reg rst_reg_n}] west 48.94 62.266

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
