# Clock tree finish and timing repair

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the driver of a net, or NULL.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Return the nets of a clock's tree that drive registers, walking down from
# the port net through buffers and inverters. Nets behind clock gates are left
# out, so an SRAM never hangs on a gated branch.
proc register_leaves { port_net } {
  set leaves {}
  set nets [list $port_net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV|CKINV)} $master] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next [$output getNet]
            }
          }
        } elseif { [string match SDF* $master] || [string match DFF* $master] } {
          set drives_register 1
        }
      }
      if { $drives_register && [net_driver $net] != "NULL" } {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# Clock each SRAM from a buffer of its own beside its clock pin, fed from the
# net above the register leaf whose driver is nearest, so that the macro is
# clocked with the registers around it. An SRAM clock pin loads 25 fF, as much
# as some forty flops: hung straight on a leaf, it slowed that leaf's registers
# by up to 70 ps, and two SRAMs on one leaf once gave 118 ps of slew there.
set hung 0
foreach {name clock_net} $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { ![info exists leaves($clock_net)] } {
    set leaves($clock_net) [register_leaves [$block findNet $clock_net]]
    if { [llength $leaves($clock_net)] == 0 } {
      utl::error FLW 932 "Clock net $clock_net has no register leaves"
    }
  }
  set best NULL
  set best_distance 1e18
  foreach net $leaves($clock_net) {
    set driver [[net_driver $net] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[net_driver $best] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] \
    "sram_clock_buffer_$hung"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "sram_clock_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr hung
  puts [format "Clock tree: %s clk on %s from %s, beside leaf %s %.1f um away" $name \
    [$buffer getName] [$parent getName] [$leaf_driver getName] [expr {$best_distance / double($dbu)}]]
}
if { $hung != 8 } {
  utl::error FLW 933 "Hung $hung SRAM clock pins, expected 8"
}

# Give a clock port that still drives registers directly one buffer, since
# the builder may leave a clock of ten registers or fewer without a tree.
foreach clock {clk_core clk_tx clk_rx0 clk_rx1 clk_reg} {
  set net [$block findNet $clock]
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] } {
      incr bare
    }
  }
  if { $bare > 0 } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $clock \
      -buffer_name ${clock}_tree -net_name ${clock}_tree
    puts "Clock tree: $clock drove $bare pins directly and got a buffer"
  }
}

# Route the core clock's trunk, from the port to the centre buffer and on to
# the first branches, at double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk [list [$block findNet clk_core]]
foreach iterm [[$block findNet clk_core] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if { [$output isOutputSignal] } {
      lappend trunk [$output getNet]
    }
  }
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
  puts "Clock tree: trunk net [$net getName] at double width and spacing"
}

# Time against the built trees. The constraints are read again, so that the
# port budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(MCRS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Put one buffer behind each input port whose net feeds many registers that
# miss hold, such as the PCS receive bits into every elastic FIFO entry. Hold
# repair would otherwise give each of those registers a buffer of its own.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN)}]
set shared 0

# Give the port registers a wider hold margin. The budgets count from the mean
# clock arrival, and after routing sign-off found that mean up to 40 ps earlier
# than the port registers' own clock (mac_tx_ctrl[0] to u_tx_ingress.ctrl_port[0],
# -31 ps), which the margin here cannot see.
set port_hold_margin 45
set delayed 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [$port getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    foreach output [[[lindex $loads 0] getInst] getITerms] {
      if { [$output isOutputSignal] } {
        set net [$output getNet]
      }
    }
  }
  set missing 0
  set near 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if { $pin != "" && [get_property $pin slack_min] < $hold_margin } {
        incr missing
      }
      if { $pin != "" && [get_property $pin slack_min] < $port_hold_margin } {
        incr near
      }
    }
  }
  if { $missing >= 8 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -buffer_name port_hold -net_name port_hold
    incr shared
  } elseif { $near > 0 } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -buffer_name port_delay -net_name port_delay
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -buffer_name port_delay -net_name port_delay
    incr delayed
  }
}
puts "Repair: $shared input nets got one shared hold buffer"
puts "Repair: $delayed input nets got two delay buffers"
estimate_parasitics -placement

repair_timing_helper
puts "Repair: [plan_join_fences] buffers joined their fences"
plan_report_fences
detailed_placement
estimate_parasitics -placement

# report the state after repair
report_worst_slack -max
report_worst_slack -min
report_tns
