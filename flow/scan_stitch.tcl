# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_right [[$block getCoreArea] xMax]
set scan_in_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# The last stage drives the wire to the chain's first flop, which may stand
# far from the pin: a BUFx2 there reached 323.7 ps of slew at sign-off.
set scan_in_driver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# chains per clock, in scan port order
set chain_plan {clk_core 10 clk_rx0 2 clk_rx1 2 clk_tx 1 clk_reg 1}

# Trace a clock net back through buffers, inverters and clock gates to its port.
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set input [$inst findITerm CLK]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# Return the output pin that drives a net, or NULL.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Give an output pin a net, making one if it has none.
proc output_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cells and buffers that drove a port's net before stitching.
proc remove_dead_drivers { net } {
  while { $net != "NULL" } {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
      return
    }
    set next NULL
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      if { ![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] } {
        return
      }
      set input [$inst findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# sort the scan flops by clock port
set domain_of_net [dict create]
foreach clock [dict keys $chain_plan] {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if { ![dict exists $domain_of_net $key] } {
    dict set domain_of_net $key [clock_port $net]
  }
  set clock [dict get $domain_of_net $key]
  if { ![info exists flops($clock)] } {
    utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  lappend flops($clock) [list $inst {*}[$inst getLocation]]
}

# A chain must not end on a synchronizer's first stage.
set first_stage {[./]first\M|[./]stage\\?\[0\\?\]}

# Return the flops of a list of {inst x y} in a serpentine of 10-row bands.
proc serpentine { entries } {
  set band [expr {round(2.7 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach entry $entries {
    lassign $entry item x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $item $row $along]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Cut each clock's flops into vertical strips of equal count, one a chain, and
# run each strip in a serpentine. The flops behind one clock gate stay together
# as one piece at their centre: a chain that hopped between gated branches,
# whose clocks arrive apart, would need a hold buffer at almost every hop.
set chain 0
set report {}
foreach {clock count} $chain_plan {
  set total [llength $flops($clock)]
  if { $total < $count } {
    utl::error FLW 921 "Clock $clock has $total scan flops for $count chains"
  }
  set pieces {}
  foreach entry $flops($clock) {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    set driver [net_driver $net]
    if { $driver != "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] } {
      dict lappend gated [$net getName] $entry
    } else {
      lappend pieces [list [list [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]]
    }
  }
  if { [info exists gated] } {
    dict for {net members} $gated {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 2}]] / [llength $members]}]
      lappend pieces [list [serpentine $members] $x $y]
    }
    unset gated
  }
  set pieces [lsort -integer -index 1 $pieces]

  set taken 0
  for { set part 0 } { $part < $count } { incr part } {
    set strip {}
    set limit [expr {($part + 1) * $total / $count}]
    while { [llength $pieces] > 0 && ($taken < $limit || $part == $count - 1) } {
      set piece [lindex $pieces 0]
      set pieces [lrange $pieces 1 end]
      lappend strip $piece
      incr taken [llength [lindex $piece 0]]
    }
    if { [llength $strip] == 0 } {
      utl::error FLW 923 "Clock $clock has no flops left for chain $chain"
    }
    set order [concat {*}[serpentine $strip]]

    # move the last flop that is no first stage to the end
    if { [regexp $first_stage [[lindex $order end] getName]] } {
      for { set index [expr {[llength $order] - 2}] } { $index >= 0 } { incr index -1 } {
        if { ![regexp $first_stage [[lindex $order $index] getName]] } {
          set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
          break
        }
      }
    }

    # stitch scan_in, SI through QN, and scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 922 "No scan port for chain $chain"
    }
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # Buffer the port next to its pin, four deep. Synthesis saw no load on it,
    # so the flow's port buffering passed it by, and the tester's input arrives
    # with no minimum delay in shift, which the functional repair never sees
    # (two buffers left scan_in[9] 1.6 ps short at the fast corner, and three
    # left it 2.4 ps over in the larger 2.0 netlist). Repair
    # takes a port held by case analysis as constant and removes its buffers,
    # so they are kept untouched.
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    foreach stage {0 1 2 3} {
      set master [expr {$stage == 3 ? $scan_in_driver_master : $scan_in_buffer_master}]
      set buffer [odb::dbInst_create $block $master "scan_in_buffer_${chain}_$stage"]
      $buffer setLocation [expr {$core_right - (2 + 2 * $stage) * $dbu}] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_${chain}_$stage"]
      [$buffer findITerm Y] connect $net
      $buffer setDoNotTouch 1
    }
    set index 0
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN] "scan_chain${chain}_$index"]
      incr index
    }
    # Drive the output port through a kept buffer of its own, as every
    # switching port needs one.
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set out_box [[lindex [$scan_out getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $scan_in_buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation [expr {$core_right - 2 * $dbu}] [$out_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
    $scan_out connect $net
    if { $old_net != "NULL" } {
      remove_dead_drivers $old_net
    }

    lappend report [list $chain $clock [llength $order] [[lindex $order 0] getName] \
      [[lindex $order end] getName]]
    set chains($chain) $order
    incr chain
  }
}

# report the chains, and list each one for the shift simulation
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $report {
  lassign $entry chain clock length first last
  puts [format "Scan chain %2d  %-8s %5d flops  ends on %s" $chain $clock $length $last]
  puts $listing "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $chains($chain) {
    puts $listing "  [$inst getName]"
  }
}
close $listing

# connect the supplies of the port buffers
global_connect
