# Clock and Gray bus report

# limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set gray_delay_limit 1000.0
set gray_spread_limit 150.0

# clocks whose insertion is bounded; clk_reg is reported but has no bound
set bounded_clocks {clk_core clk_tx clk_rx0 clk_rx1}

# Expect every functional clock and the eight SRAM clock pins on clk_core.
set expected_clocks {clk_core clk_tx clk_rx0 clk_rx1 clk_reg}
set expected_macro_pins 8

set failures 0
proc fail { text } {
  puts "FAIL $text"
  incr ::failures
}

# Derive the Gray code width from the depth that the layout was built at, as
# the RTL does: clog2(2 * depth) bits, 6 at 24 and 5 from 9 to 16.
if { ![info exists ::env(REPORT_FIFO_DEPTH)] || ![string is integer -strict $::env(REPORT_FIFO_DEPTH)]
     || $::env(REPORT_FIFO_DEPTH) < 2 } {
  puts "Clock report: FAIL, REPORT_FIFO_DEPTH must give the FIFO depth as a whole number of 2 or more"
  exit 1
}
set fifo_depth $::env(REPORT_FIFO_DEPTH)
set gray_bits 0
while { (1 << $gray_bits) < 2 * $fifo_depth } {
  incr gray_bits
}
puts "Clock report: FIFO depth $fifo_depth, Gray codes of $gray_bits bits"

# source register and first synchronizer stage of each Gray bus
set gray_buses {}
foreach channel {0 1} {
  lappend gray_buses \
    rx_elastic${channel}_write u_rx_elastic$channel.write_code u_rx_elastic$channel.u_write_code_sync.first \
    rx_elastic${channel}_read u_rx_elastic$channel.read_code u_rx_elastic$channel.u_read_code_sync.first \
    tx_cdc${channel}_write u_tx_cdc$channel.write_gray u_tx_cdc$channel.u_write_sync.first \
    tx_cdc${channel}_read u_tx_cdc$channel.read_gray u_tx_cdc$channel.u_read_sync.first
}

# read the routed design and its parasitics at the slow corner
puts "Clock report: reading $::env(REPORT_DB)"
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
if { [info exists ::env(REPORT_EDIT)] && $::env(REPORT_EDIT) != "" } {
  puts "Clock report: applying $::env(REPORT_EDIT)"
  source $::env(REPORT_EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# Insertion delay and skew of each clock, from the late arrival of the rising
# edge at every register and macro clock pin.
set block [ord::get_db_block]
puts [format "%-10s %7s %8s %8s %8s %8s" clock sinks "min ps" "mean ps" "max ps" "skew ps"]
set seen_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend seen_clocks $name
  set arrivals {}
  set macro_pins 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      fail "$name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst != "NULL" && [[$inst getMaster] isBlock] } {
      incr macro_pins
    }
  }
  if { [llength $arrivals] == 0 } {
    fail "$name: no register clock pins found"
    continue
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  puts [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f" $name [llength $arrivals] $low $mean $high $skew]
  puts [format "FIGURE clock_insertion_%s %.1f" $name $high]
  puts [format "FIGURE clock_skew_%s %.1f" $name $skew]
  if { [lsearch $bounded_clocks $name] >= 0 && $high > $insertion_limit } {
    fail [format "%s: insertion %.1f ps over %.0f ps" $name $high $insertion_limit]
  }
  if { $skew > $skew_limit } {
    fail [format "%s: skew %.1f ps over %.0f ps" $name $skew $skew_limit]
  }
  if { $name == "clk_core" && $macro_pins != $expected_macro_pins } {
    fail "clk_core: $macro_pins SRAM clock pins found, $expected_macro_pins expected"
  }
}
foreach name $expected_clocks {
  if { [lsearch $seen_clocks $name] < 0 } {
    fail "clock $name not found"
  }
}

# Delay of each Gray bit from its source register to the D pin of its first
# synchronizer stage, as the bound times it (without clock latency), and the
# spread across the bus of the arrivals with the launch clock latency added.
puts [format "\n%-20s %5s %10s %10s %10s" bus bits "max ps" "min ps" "spread ps"]
set buses 0
foreach {bus source_name first_name} $gray_buses {
  set sources [get_cells -quiet "${source_name}*"]
  set delays {}
  set arrivals {}
  foreach cell [get_cells -quiet "${first_name}*"] {
    set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set paths {}
    if { [llength $sources] > 0 } {
      set paths [find_timing_paths -from $sources -to $data -path_delay max]
    }
    if { [llength $paths] != 1 } {
      fail "$bus: no timed path from $source_name into [get_full_name $cell]"
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set launch [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] \
      -filter "lib_pin_name == CLK"]
    set delay [get_property $path arrival]
    set latency [get_property $launch arrival_max_rise]
    lappend delays $delay
    lappend arrivals [expr {$latency + $delay}]
    puts [format "  %-44s %8.1f ps from %s" [get_full_name $cell] $delay $start]
  }
  if { [llength $delays] != $gray_bits } {
    fail "$bus: [llength $delays] bits found, $gray_bits expected"
  }
  if { [llength $delays] == 0 } {
    continue
  }
  incr buses
  set worst [tcl::mathfunc::max {*}$delays]
  set best [tcl::mathfunc::min {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "%-20s %5d %10.1f %10.1f %10.1f" $bus [llength $delays] $worst $best $spread]
  puts [format "FIGURE gray_delay_%s %.1f" $bus $worst]
  puts [format "FIGURE gray_spread_%s %.1f" $bus $spread]
  if { $worst > $gray_delay_limit } {
    fail [format "%s: delay %.1f ps over %.0f ps" $bus $worst $gray_delay_limit]
  }
  if { $spread > $gray_spread_limit } {
    fail [format "%s: spread %.1f ps over %.0f ps" $bus $spread $gray_spread_limit]
  }
}
if { $buses != [llength $gray_buses] / 3 } {
  fail "$buses Gray buses measured, [expr {[llength $gray_buses] / 3}] expected"
}

if { $failures > 0 } {
  puts "Clock report: FAIL, $failures figures out of bounds or missing"
  exit 1
}
puts "Clock report: PASS"
