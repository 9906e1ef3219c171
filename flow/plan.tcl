# Floorplan figures shared by the layout scripts

# Keep every macro gap at 0 or at least this wide, so that its rows get taps.
set ::plan_channel 14.0

# keep-out around each macro
set ::plan_halo 2.0

# macro masters and the wrappers that hold them
set ::plan_data_master fakeram_256x64
set ::plan_control_master fakeram7_256x34

# Classify a macro instance as {unit channel kind}, such as {rx_deskew 0 data}.
proc plan_macro_role { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {u_(rx_deskew|tx_buffer)([01])} $name -> unit channel] } {
    return {}
  }
  if { $master == $::plan_data_master } {
    return [list $unit $channel data]
  }
  if { $master == $::plan_control_master } {
    return [list $unit $channel control]
  }
  return {}
}

# Width of one data and control pair with its channel.
proc plan_pair_width { } {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set data [$db findMaster $::plan_data_master]
  set control [$db findMaster $::plan_control_master]
  return [expr {([$data getWidth] + [$control getWidth]) / double($dbu) + $::plan_channel}]
}

proc plan_macro_height { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[[ord::get_db] findMaster $::plan_data_master] getHeight] / double($dbu)}]
}

# Core box in microns: {x1 y1 x2 y2}.
proc plan_core_box { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Add each ungrouped buffer or inverter whose loads all lie in one fence to
# that fence, so that legalization keeps it beside its loads. Tree and repair
# buffers join no group when they are made, and would otherwise be pushed out
# of the fence, with their wires across its edge. Repeat until no buffer joins,
# so that whole subtrees below a clock gate follow. The kept scan port
# buffers stay out: a scan input's chain may start in a fence across the die,
# and joining it pulled scan_in[10]'s buffers 170 um from their pin.
proc plan_join_fences { } {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] } {
            lappend groups [[$load getInst] getGroup]
          }
        }
        if { [llength [[$iterm getNet] getBTerms]] > 0 } {
          lappend groups NULL
        }
      }
      set groups [lsort -unique $groups]
      if { [llength $groups] == 1 && $groups != "NULL" } {
        $groups addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  return $joined
}

# Return the block's ports that match any of the patterns, in bit order.
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly from one point to another along an edge, on the layer's tracks.
proc spread_pins { names edge from to } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set pitch [expr {($to - $from) / $count}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      north { set layer M5; set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set layer M5; set location [list $along 0] }
      west  { set layer M4; set location [list 0 $along] }
      east  { set layer M4; set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    if { $layer == "M5" } {
      set size {0.024 0.144}
    } else {
      set size {0.144 0.024}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Print how full each fence is, since a fence that fills up stops the legalizer
# without naming it.
proc plan_report_fences { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } {
      continue
    }
    set region_area 0.0
    foreach box [$region getBoundaries] {
      set region_area [expr {$region_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    }
    set cell_area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts [format "Fence %-22s %5d cells, %7.1f of %7.1f um2 (%.0f%%)" [$region getName] \
      [llength [$group getInsts]] $cell_area $region_area [expr {100.0 * $cell_area / $region_area}]]
  }
}
