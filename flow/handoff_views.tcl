# Abstract and netlists of the routed block

set lef_out $::env(HANDOFF_LEF)
set top_obstruction M8
set supply_layer M9

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# write the abstract with every used layer blocked over the die
set raw_lef [file rootname $lef_out].raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Drop the obstruction on the supply layer. It would cover the M9 supply
# pins, which the parent reaches on that layer, and the block has nothing else
# there.
set handle [open $raw_lef]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set in_obstruction 0
set skipping 0
set obstructed {}
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obstruction 1
  } elseif { $in_obstruction && [regexp {^\s*END\s*$} $line] } {
    set in_obstruction 0
    set skipping 0
  } elseif { $in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] } {
    set skipping [expr { $layer eq $supply_layer }]
    if { !$skipping } {
      lappend obstructed $layer
    }
  }
  if { !$skipping } {
    lappend kept $line
  }
}
set handle [open $lef_out w]
puts -nonewline $handle [join $kept "\n"]
close $handle
file delete $raw_lef

# check the outline, the obstructions, the signal pins and the supply pins
set die [$block getDieArea]
set width [expr { double([$die dx]) / $units }]
set height [expr { double([$die dy]) / $units }]
set text [join $kept "\n"]
set failures 0
proc fail { message } {
  puts "FAIL  $message"
  incr ::failures
}
if { ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lef_width lef_height]
     || abs($lef_width - $width) > 1e-3 || abs($lef_height - $height) > 1e-3 } {
  fail "abstract size does not match the die of $width x $height um"
}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  set name [$layer getName]
  if { $name eq $supply_layer } {
    continue
  }
  if { [lsearch -exact $obstructed $name] < 0 } {
    fail "no obstruction on $name"
  }
  if { $name eq $top_obstruction } {
    break
  }
}
if { [lsearch -exact $obstructed $supply_layer] >= 0 } {
  fail "obstruction left on $supply_layer"
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [string first "PIN $name\n" $text] < 0 } {
    fail "pin $name missing from the abstract"
    continue
  }
  if { [$bterm getSigType] eq "SIGNAL" } {
    incr signal_pins
    set placed 0
    foreach bpin [$bterm getBPins] {
      if { [$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]] > 0 } {
        set placed 1
      }
    }
    if { !$placed } {
      fail "pin $name has no placed shape"
    }
  }
}

# Every supply stripe on M9 must stand in the abstract as a pin shape.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stripes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer } {
        incr stripes
      }
    }
  }
  if { ![regexp "PIN $net_name\\s.*?END $net_name" $text pin_text] } {
    fail "supply pin $net_name missing from the abstract"
    continue
  }
  set shapes [regexp -all {RECT} $pin_text]
  set layers [lsort -unique [regexp -all -inline {LAYER\s+\S+} $pin_text]]
  if { $layers ne [list "LAYER $supply_layer"] } {
    fail "supply pin $net_name has shapes on $layers"
  }
  if { $shapes < $stripes || $stripes == 0 } {
    fail "supply pin $net_name has $shapes shapes for $stripes stripes on $supply_layer"
  }
  puts "Hand-off abstract: $net_name with $shapes shapes on $supply_layer, $stripes stripes in the database"
}
puts "Hand-off abstract: $width x $height um, $signal_pins signal pins, obstructions on [join $obstructed {, }]"

# write the netlist, and a copy without taps, fill and decaps for simulation
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(HANDOFF_NETLIST)
write_verilog -remove_cells $physical $::env(HANDOFF_SIM_NETLIST)
puts "Hand-off netlists: [llength [$block getInsts]] instances, [llength $physical] physical-only masters left out of the simulation copy"

if { $failures > 0 } {
  error "abstract check: $failures failed"
}
