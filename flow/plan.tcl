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
# so that whole subtrees below a clock gate follow.
proc plan_join_fences { } {
  set block [ord::get_db_block]
  set joined 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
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
