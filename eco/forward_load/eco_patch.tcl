# Forward-load ECO: patch, place and route

set out_dir $::env(ECO_OUT_DIR)
set threads $::env(ECO_THREADS)
set_thread_count $threads

# read the routed 2.1 database and its corners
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

# read the patch data, whose buffers at drivers are optional
set eco_at_driver {}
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

# Find a register by its RTL name, or any other cell by its own name.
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

# Resolve the database net of each patch input, and the pin of each output
set input_nets [dict create]
set output_pins [dict create]
foreach port $eco_ports {
  lassign $port name kind instance pin
  set inst [find_instance $instance]
  if { $kind eq "input" } {
    dict set input_nets $name [pin_net $inst $pin]
  } else {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "ECO: $instance has no pin $pin"
    }
    dict set output_pins $name $iterm
  }
}
puts "ECO: [dict size $input_nets] patch inputs and [dict size $output_pins] outputs found"

# Name each patch output's net eco_*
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
set new_names [dict create]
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

# Place each listed buffer at the register that drives its input, so that
# the register's own net stays short.
set location [dict create]
set at_driver [dict create]
foreach name $eco_at_driver {
  dict set at_driver $name 1
}
foreach cell $eco_cells {
  lassign $cell kind name master connections
  if { ![dict exists $at_driver $name] } {
    continue
  }
  foreach {pin word} $connections {
    set port [string range $word 5 end]
    if { [string match port:* $word] && [dict exists $input_nets $port] } {
      set driver [net_driver [dict get $input_nets $port]]
      if { $driver ne "NULL" } {
        dict set location $name [inst_center [$driver getInst]]
      }
    }
  }
  if { ![dict exists $location $name] } {
    error "ECO: $name reads no driven patch input, so it cannot be placed at its driver"
  }
}
if { [dict size $location] != [dict size $at_driver] } {
  error "ECO: eco_at_driver names cells that the patch lacks"
}

foreach round {1 2 3 4 5 6} {
  foreach cell $eco_cells {
    lassign $cell kind name master connections
    if { [dict exists $at_driver $name] } {
      continue
    }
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
set window_x [expr {3 * $dbu}]
set window_y [expr {$dbu * 27 / 100}]
set fill_index [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend fill_index [expr {[$box yMin] / (2 * $window_y)}] $inst
  }
}

# Remove the fill within a box of the given half sizes around each point.
proc clear_fill { points half_width half_height } {
  set bucket [expr {2 * $::window_y}]
  set removed 0
  foreach point $points {
    lassign $point x y
    for {set key [expr {($y - $half_height) / $bucket - 1}]} {$key <= ($y + $half_height) / $bucket + 1} {incr key} {
      if { ![dict exists $::fill_index $key] } {
        continue
      }
      set kept {}
      foreach inst [dict get $::fill_index $key] {
        set box [$inst getBBox]
        if { [$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width \
               && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height } {
          odb::dbInst_destroy $inst
          incr removed
        } else {
          lappend kept $inst
        }
      }
      dict set ::fill_index $key $kept
    }
  }
  return $removed
}

set fill_removed [clear_fill [dict values $location] $window_x [expr {2 * $window_y}]]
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
  if { [$block findInst $name] ne "NULL" } {
    error "ECO: instance $name is in the database already"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  lappend new_insts $inst
  dict set new_names $name 1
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

# Move each changed register's pin onto the patch output, and note the net
# it leaves, whose wire still reaches the pin
set left_nets {}
foreach {name iterm} $output_pins {
  set net [patch_net port:$name]
  if { [$iterm getNet] ne "NULL" } {
    lappend left_nets [$iterm getNet]
  }
  $iterm disconnect
  $iterm connect $net
}
puts "ECO: [llength $new_insts] cells created, [dict size $output_pins] register pins moved"

# Hang each new flop on the nearest leaf of the free-running core clock,
# never behind a clock gate, and stitch it into the chain of the flop that
# owns that leaf, just ahead of it. A leaf takes at most six new flops,
# because 32 on one leaf of release 1.0 made its launch 25 ps later.
set leaf_limit 6
set leaf_added [dict create]
set scan_log [open $out_dir/scan_insertions.txt w]
foreach flop $flops {
  lassign [inst_center $flop] x y
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if { [dict exists $new_names [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock eq "NULL" || ![string match clknet_leaf_*_clk_core* [$clock getName]] } {
      continue
    }
    if { [[$inst findITerm SI] getNet] eq "NULL" } {
      continue
    }
    if { [dict exists $leaf_added [$clock getName]] && [dict get $leaf_added [$clock getName]] >= $leaf_limit } {
      continue
    }
    lassign [inst_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "ECO: no core-clock scan flop to stitch [$flop getName] beside"
  }
  set leaf [[$best findITerm CLK] getNet]
  dict incr leaf_added [$leaf getName]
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
puts "ECO: [llength $flops] new flops stitched, listed in $out_dir/scan_insertions.txt"

# Legalize the new cells with every other cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] } {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if { ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Pad the new gates by a site on each side, because packed edge to edge
# beside the allocator's registers they left hundreds of routing violations
# that rerouting did not clear.
set_placement_padding -instances [get_cells eco_*] -left 1 -right 1

# Fill and decap pieces between logic cells can leave no gap as wide as a
# flop, so widen the cleared box around the new cells and try again.
set attempt 1
while { [catch {detailed_placement} message] } {
  if { $attempt == 3 } {
    error "ECO: new cells not legalized after $attempt attempts: $message"
  }
  set points {}
  foreach inst $new_insts {
    lappend points [inst_center $inst]
  }
  set scale [expr {2 ** $attempt}]
  set removed [clear_fill $points [expr {$scale * $window_x}] [expr {2 * $scale * $window_y}]]
  puts "ECO: legalization failed, $removed more fill cells taken out within [expr {2 * $scale}] um"
  incr attempt
}
foreach {name status} $statuses {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    $inst setPlacementStatus $status
  }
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
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name iterm} $output_pins {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
foreach net $left_nets {
  dict set touched [$net getName] $net
}
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  dict set touched [$net getName] $net
}
set wires 0
set handle [open $out_dir/touched_nets.txt w]
foreach {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
  puts $handle $name
}
close $handle
puts "ECO: [dict size $touched] nets touched, $wires wires destroyed"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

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
  lassign [violation_nets $out_dir/route_drc.rpt] names count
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
  global_route -end_incremental -congestion_report_file $out_dir/congestion_$pass.rpt
  detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
}
lassign [violation_nets $out_dir/route_drc.rpt] names count
if { $count > 0 } {
  write_db $out_dir/eco_routed_violations.odb
  error "ECO: $count routing violations left, listed in $out_dir/route_drc.rpt"
}
puts "ECO: routed with no violation"

# Fill the gaps again and connect the supplies of the new cells
filler_placement -prefix eco_fill_ $::env(ECO_FILL_CELLS)
global_connect
write_db $out_dir/eco_routed.odb
