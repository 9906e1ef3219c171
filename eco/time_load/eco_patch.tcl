# Time-load ECO: patch, place and route

set out_dir $::env(ECO_OUT_DIR)
set threads $::env(ECO_THREADS)
set_thread_count $threads

# read the routed 1.0 database and its corners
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
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# index registers by their RTL name, without the cell-type suffix
foreach inst [$block getInsts] {
  if { [regexp {^(.*)\$_[A-Z0-9]+(_[A-Z0-9]+)*_$} [$inst getName] -> base] } {
    set ::register([string map {\\ {}} $base]) $inst
  }
}

proc find_instance { name } {
  if { [info exists ::register($name)] } {
    return $::register($name)
  }
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the net and every copy of it behind non-inverting buffers.
proc buffered_copies { net } {
  set copies [list $net]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend copies [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

# Resolve the database net of each patch input, and the flop pin of each output
set input_nets [dict create]
set output_pins [dict create]
foreach port $eco_ports {
  lassign $port name kind instance pin
  set inst [find_instance $instance]
  if { $kind eq "input" } {
    dict set input_nets $name [pin_net $inst $pin]
  } else {
    dict set output_pins $name [$inst findITerm $pin]
  }
}
puts "ECO: [dict size $input_nets] patch inputs and [dict size $output_pins] outputs found"

# Create the patch nets
proc patch_net { word } {
  if { [string match port:* $word] } {
    set name [string range $word 5 end]
    if { [dict exists $::input_nets $name] } {
      return [dict get $::input_nets $name]
    }
    set word net:eco_[regsub -all {[^A-Za-z0-9_]} $name _]
  }
  set name [string range $word 4 end]
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Place each new cell at the mean of the pins it reaches. Cells that reach
# only other new cells take the mean of those, after a few rounds.
set new_insts {}
set cell_nets [dict create]
foreach cell $eco_cells {
  lassign $cell kind name master connections
  set nets {}
  foreach {pin word} $connections {
    lappend nets $word
  }
  dict set cell_nets $name $nets
}

proc word_points { word } {
  set points {}
  if { [string match port:* $word] } {
    set name [string range $word 5 end]
    if { [dict exists $::input_nets $name] } {
      set driver [net_driver [dict get $::input_nets $name]]
      if { $driver ne "NULL" } {
        lappend points [inst_center [$driver getInst]]
      }
    } elseif { [dict exists $::output_pins $name] } {
      lappend points [inst_center [[dict get $::output_pins $name] getInst]]
    }
  }
  return $points
}

set location [dict create]
foreach round {1 2 3 4 5 6} {
  foreach cell $eco_cells {
    lassign $cell kind name master connections
    set xs 0
    set ys 0
    set count 0
    foreach {pin word} $connections {
      if { $pin eq "CLK" } {
        continue
      }
      set points [word_points $word]
      if { [string match net:* $word] } {
        foreach other $eco_cells {
          set other_name [lindex $other 1]
          if { $other_name ne $name && [lsearch -exact [dict get $cell_nets $other_name] $word] >= 0 \
                 && [dict exists $location $other_name] } {
            lappend points [dict get $location $other_name]
          }
        }
      }
      foreach point $points {
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
        incr count
      }
    }
    if { $count > 0 } {
      dict set location $name [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}

# Read a register or reset from the copy of its net nearest to the new
# cells that read it, so that no long wire runs back to the root.
foreach port $eco_ports {
  lassign $port name kind instance pin
  if { $kind ne "input" || $pin ni {QN Y} } {
    continue
  }
  set xs 0
  set ys 0
  set count 0
  foreach cell $eco_cells {
    lassign $cell cell_kind cell_name master connections
    if { [lsearch -exact $connections port:$name] >= 0 && [dict exists $location $cell_name] } {
      lassign [dict get $location $cell_name] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if { $count == 0 } {
    continue
  }
  set x [expr {$xs / $count}]
  set y [expr {$ys / $count}]
  set best [dict get $input_nets $name]
  set best_distance -1
  foreach copy [buffered_copies $best] {
    set driver [net_driver $copy]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [inst_center [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $copy
      set best_distance $distance
    }
  }
  if { $best ne [dict get $input_nets $name] } {
    puts "ECO: $name read from [$best getName]"
    dict set input_nets $name $best
  }
}

# Take fill and decap out only around the places of the new cells
set fill_removed 0
set window_x [expr {2 * $dbu}]
set window_y [expr {$dbu * 27 / 100}]
set fill_index [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend fill_index [expr {[$box yMin] / (2 * $window_y)}] $inst
  }
}
foreach {name point} $location {
  lassign $point x y
  set row [expr {$y / (2 * $window_y)}]
  foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if { ![dict exists $fill_index $key] } {
      continue
    }
    set kept {}
    foreach inst [dict get $fill_index $key] {
      set box [$inst getBBox]
      if { [$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x \
             && [$box yMax] > $y - 2 * $window_y && [$box yMin] < $y + 2 * $window_y } {
        odb::dbInst_destroy $inst
        incr fill_removed
      } else {
        lappend kept $inst
      }
    }
    dict set fill_index $key $kept
  }
}
puts "ECO: $fill_removed fill and decap cells taken out around the new cells"

# Incremental global route starts before the netlist changes
source $::env(ECO_ROUTE_SETTINGS)
global_route -start_incremental

# Create the cells and connect them
set flops {}
foreach cell $eco_cells {
  lassign $cell kind name master connections
  set master_object [$db findMaster $master]
  if { $master_object eq "NULL" } {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  lappend new_insts $inst
  if { [dict exists $location $name] } {
    lassign [dict get $location $name] x y
    $inst setLocation $x $y
  }
  $inst setPlacementStatus PLACED
  foreach {pin word} $connections {
    [$inst findITerm $pin] connect [patch_net $word]
  }
  if { $kind eq "flop" } {
    lappend flops $inst
  }
}

# Move each changed register's D pin onto the patch output
foreach {name iterm} $output_pins {
  set net [patch_net port:$name]
  $iterm disconnect
  $iterm connect $net
}
puts "ECO: [llength $new_insts] cells created, [dict size $output_pins] D pins moved"

# Hang each new flop on the nearest core-clock leaf and stitch it into the
# chain of the nearest core-domain flop, just ahead of it.
set scan_log [open $out_dir/scan_insertions.txt w]
foreach flop $flops {
  lassign [inst_center $flop] x y
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if { [lsearch -exact $new_insts $inst] >= 0 || ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock eq "NULL" || ![string match *clk_core* [$clock getName]] } {
      continue
    }
    lassign [inst_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  set scan_net [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_net
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  puts $scan_log "[$flop getName] ahead of [$best getName] on [$leaf getName], [format %.1f [expr {double($best_distance) / $dbu}]] um apart"
}
close $scan_log

# Legalize the new cells with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_insts $inst] < 0 } {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if { ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set moved 0
foreach inst $new_insts {
  if { [dict exists $location [$inst getName]] } {
    lassign [dict get $location [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
  }
}
puts "ECO: new cells legalized, farthest [format %.1f [expr {double($moved) / $dbu}]] um from its aim"
check_placement -verbose

# Destroy the wires of every net whose pins changed, then route them
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0 } {
      lappend touched $net
    }
  }
}
foreach {name iterm} $output_pins {
  set net [$iterm getNet]
  if { [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
  }
}
foreach flop $flops {
  foreach pin {SI} {
    set net [[$flop findITerm $pin] getNet]
    if { [lsearch -exact $touched $net] < 0 } {
      lappend touched $net
    }
  }
}
set wires 0
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
set handle [open $out_dir/touched_nets.txt w]
foreach net $touched {
  puts $handle [$net getName]
}
close $handle
puts "ECO: [llength $touched] nets touched, $wires wires destroyed"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# Fill the gaps again and connect the supplies of the new cells
filler_placement -prefix eco_fill_ $::env(ECO_FILL_CELLS)
global_connect
write_db $out_dir/eco_routed.odb
