# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "$root/flow/config.mk"}]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

set failures 0
set checks 0
proc check { condition message } {
  incr ::checks
  if { [uplevel 1 [list expr $condition]] } {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# Read the open items. A miss whose key stands in signoff/pending is printed
# with its listed reason and does not fail the check, as sign-off treats its own.
set pending [dict create]
set pending_file "$root/signoff/pending"
if { [file exists $pending_file] } {
  set listing [open $pending_file]
  while { [gets $listing line] >= 0 } {
    if { [regexp {^(\S+)\s+(.*)$} $line -> key reason] && ![string match "#*" $key] } {
      dict set pending $key $reason
    }
  }
  close $listing
}

proc check_listed { key condition message } {
  incr ::checks
  if { [uplevel 1 [list expr $condition]] } {
    puts "ok    $message"
  } elseif { [dict exists $::pending $key] } {
    puts "MISS  $message (listed as $key: [dict get $::pending $key])"
    incr ::listed
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}
set listed 0

# settings of the flow
puts "Checking the flow settings in $config_file"
set settings [dict create]
set config [open $config_file]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
proc setting { name } {
  if { [dict exists $::settings $name] } {
    return [dict get $::settings $name]
  }
  return ""
}
check {[setting MAX_ROUTING_LAYER] == "M7"} "signals route up to M7 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
check {[lsearch {M1 M2} [setting MIN_ROUTING_LAYER]] >= 0} "signals route from M1 or M2 (MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER])"
check {[setting CORNERS] == "slow fast"} "corners slow and fast ([setting CORNERS])"
foreach corner {SLOW FAST} {
  check {[string match {*$(MACRO_LIBS)*} [setting ${corner}_LIB_FILES]]} "macro Liberty in the $corner corner"
}
check {[lindex [setting ASAP7_USE_VT] 0] == "LVT"} "LVT is the first flavor ([setting ASAP7_USE_VT])"

# the design
foreach lef [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_256x34.lef] {
  read_lef $lef
}
read_def $def_file

# apply a bad case's change to the design
if { [info exists ::env(CHECK_EDIT)] } {
  puts "Applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr {$value / double($::dbu)}]
}

# outline
puts "Checking the outline of $def_file"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check {[$die dx] == 2 * [$die dy]} [format "die is 2:1 (%.3f x %.3f um)" $die_width $die_height]
check {[$core dx] == 2 * [$core dy]} [format "core is 2:1 (%.3f x %.3f um)" $core_width $core_height]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if { [string match TAPCELL* [$master getName]] } {
      lappend taps $inst
    }
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if { $stage == "floorplan" } {
  check_listed utilization_plan {$utilization >= 51.0 && $utilization <= 54.0} \
    [format "starting utilization %.2f%% is 53%% within a row" $utilization]
} else {
  check {$utilization <= [setting PLACE_DENSITY] * 100.0} [format "placed utilization %.2f%% is under the placement density" $utilization]
  check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
}

# macros by master and unit
puts "Checking the macros"
check {[llength $macros] == 8} "eight macros ([llength $macros])"
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]
set center [expr {($core_x1 + $core_x2) / 2.0}]
set flush 0.06
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set west [expr {$x2 <= $center}]
  if { ![regexp {u_(rx_deskew|tx_buffer)([01])} $name -> unit channel] } {
    check 0 "$name belongs to a buffer of the plan"
    continue
  }
  set kind [expr {$master == "fakeram_256x64" ? "data" : "control"}]
  set place($unit,$channel,$kind) [list $x1 $y1 $x2 $y2]
  check {$west == ($channel == 0)} "$name stands in the [expr {$channel ? {east} : {west}}] half"
  set orient [$inst getOrient]
  check {$orient == ($west ? "MY" : "R0")} "$name is $orient, pins toward the core"
  if { $unit == "rx_deskew" } {
    check {abs($y2 - $core_y2) <= $flush} "$name is flush with the core's north edge"
  } else {
    check {abs($y1 - $core_y1) <= $flush} "$name is flush with the core's south edge"
  }
  if { $unit == "rx_deskew" && $kind == "data" } {
    set outer [expr {$west ? abs($x1 - $core_x1) : abs($x2 - $core_x2)}]
    check {$outer <= $flush} "$name is flush with the core's [expr {$west ? {west} : {east}}] edge"
  }
  set halo [$inst getHalo]
  check {$halo != "NULL" && [um [$halo xMin]] >= 2.0 && [um [$halo yMin]] >= 2.0 \
    && [um [$halo xMax]] >= 2.0 && [um [$halo yMax]] >= 2.0} "$name has a keep-out of 2 um"
}

# pair order and gaps
foreach unit {rx_deskew tx_buffer} {
  foreach channel {0 1} {
    if { ![info exists place($unit,$channel,data)] || ![info exists place($unit,$channel,control)] } {
      check 0 "u_$unit$channel has a data and a control macro"
      continue
    }
    lassign $place($unit,$channel,data) data_x1 - data_x2
    lassign $place($unit,$channel,control) control_x1 - control_x2
    if { $channel == 0 } {
      check {$data_x2 <= $control_x1} "u_$unit$channel has its data macro outside its control macro"
    } else {
      check {$data_x1 >= $control_x2} "u_$unit$channel has its data macro outside its control macro"
    }
  }
}
if { [array size place] == 8 } {
  foreach channel {0 1} {
    set deskew_x [list {*}[lmap kind {data control} {lindex $place(rx_deskew,$channel,$kind) 0}] \
      {*}[lmap kind {data control} {lindex $place(rx_deskew,$channel,$kind) 2}]]
    set transmit_x [list {*}[lmap kind {data control} {lindex $place(tx_buffer,$channel,$kind) 0}] \
      {*}[lmap kind {data control} {lindex $place(tx_buffer,$channel,$kind) 2}]]
    if { $channel == 0 } {
      set inboard [expr {[tcl::mathfunc::min {*}$transmit_x] >= [tcl::mathfunc::max {*}$deskew_x] - 0.001}]
    } else {
      set inboard [expr {[tcl::mathfunc::max {*}$transmit_x] <= [tcl::mathfunc::min {*}$deskew_x] + 0.001}]
    }
    check $inboard "transmit pair $channel stands inboard of deskew pair $channel"
  }
}

# every gap beside a macro is 0 or wide enough for tapped rows
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set gap_failures 0
foreach a $boxes {
  lassign $a name ax1 ay1 ax2 ay2
  foreach b $boxes {
    lassign $b other bx1 by1 bx2 by2
    if { $name == $other } {
      continue
    }
    set x_overlap [expr {min($ax2, $bx2) - max($ax1, $bx1) > 0.001}]
    set y_overlap [expr {min($ay2, $by2) - max($ay1, $by1) > 0.001}]
    if { $x_overlap && !$y_overlap } {
      check 0 "$name stands above or below $other"
      incr gap_failures
    }
    if { $y_overlap && $bx1 >= $ax2 } {
      set gap [expr {$bx1 - $ax2}]
      if { $gap > $flush && $gap < 14.0 } {
        check 0 [format "gap of %.3f um between %s and %s" $gap $name $other]
        incr gap_failures
      }
    }
  }
  foreach gap [list [expr {$ax1 - $core_x1}] [expr {$core_x2 - $ax2}] [expr {$ay1 - $core_y1}] [expr {$core_y2 - $ay2}]] {
    if { $gap > $flush && $gap < 14.0 } {
      check 0 [format "gap of %.3f um between %s and the core's edge" $gap $name]
      incr gap_failures
    }
  }
}
check {$gap_failures == 0} "no macro above another, and every macro gap 0 or at least 14 um"

# fences stay apart, off the macros' keep-outs
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lappend fences [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set overlaps 0
for { set i 0 } { $i < [llength $fences] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $fences] } { incr j } {
    lassign [lindex $fences $i] a ax1 ay1 ax2 ay2
    lassign [lindex $fences $j] b bx1 by1 bx2 by2
    if { min($ax2, $bx2) > max($ax1, $bx1) && min($ay2, $by2) > max($ay1, $by1) } {
      check 0 "$a overlaps $b"
      incr overlaps
    }
  }
}
check {[llength [$block getRegions]] > 0 && $overlaps == 0} "[llength [$block getRegions]] fences, apart from each other and the keep-outs"

# rows stay out of the keep-outs and each holds a tap
puts "Checking rows and taps"
set tap_rows [dict create]
foreach tap $taps {
  dict set tap_rows [lindex [$tap getLocation] 1] 1
}
set rows_in_halo 0
set rows_without_tap 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if { $halo == "NULL" } {
      continue
    }
    if { [$row_box xMax] > [$box xMin] - [$halo xMin] && [$row_box xMin] < [$box xMax] + [$halo xMax] \
      && [$row_box yMax] > [$box yMin] - [$halo yMin] && [$row_box yMin] < [$box yMax] + [$halo yMax] } {
      incr rows_in_halo
    }
  }
  if { ![dict exists $tap_rows [$row_box yMin]] } {
    incr rows_without_tap
  }
}
check {$rows_in_halo == 0} "no row inside a macro's keep-out ($rows_in_halo)"
check {$rows_without_tap == 0} "every row holds a tap ($rows_without_tap without)"

# pins by interface and edge
puts "Checking the pins"
proc pin_edge { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if { [$box yMax] >= [$die yMax] } { return north }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  return inside
}
set edges {
  north {mac_tx_* mac_rx_* grant_* clk_core rst_core_n}
  south {pcs_rx0_* pcs_rx1_* pcs_tx0_* pcs_tx1_* clk_tx rst_tx_n clk_rx0 clk_rx1 rst_rx0_n rst_rx1_n}
  west {reg_* clk_reg rst_reg_n}
  east {scan_en test_mode scan_in* scan_out*}
}
set pin_failures 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  incr signal_ports
  if { [llength [$bterm getBPins]] == 0 } {
    check 0 "port $name is placed"
    incr pin_failures
    continue
  }
  set expected ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set expected $edge
      }
    }
  }
  set edge [pin_edge $bterm]
  if { $edge != $expected } {
    check 0 "port $name is on the $edge edge, planned $expected"
    incr pin_failures
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [lsearch {M1 M2 M3 M4 M5 M6 M7} $layer] < 0 } {
        check 0 "port $name has a shape on $layer"
        incr pin_failures
      }
    }
  }
}
check {$pin_failures == 0} "all $signal_ports signal ports on their planned edge, on M7 or below"

# south order RX0 | TX0 | clk_tx | TX1 | RX1
proc span { patterns } {
  set low 1e12
  set high -1e12
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] && [llength [$bterm getBPins]] > 0 } {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  return [list $low $high]
}
set order {}
foreach group {{pcs_rx0_* clk_rx0 rst_rx0_n} {pcs_tx0_*} {clk_tx rst_tx_n} {pcs_tx1_*} {pcs_rx1_* clk_rx1 rst_rx1_n}} {
  lappend order [span $group]
}
set ordered 1
for { set index 1 } { $index < [llength $order] } { incr index } {
  if { [lindex $order [expr {$index - 1}] 1] >= [lindex $order $index 0] } {
    set ordered 0
  }
}
check $ordered "south edge in the order RX0, TX0, clk_tx, TX1, RX1"

# supply pins on M9
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if { $bterm != "NULL" } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  check {[lsort -unique $layers] == "M9"} "$supply pins on M9 ([lsort -unique $layers])"
}

# keep-outs hold no cell
if { $stage == "place" } {
  set in_halo 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      set halo [$macro getHalo]
      if { [$cell xMax] > [$box xMin] - [$halo xMin] && [$cell xMin] < [$box xMax] + [$halo xMax] \
        && [$cell yMax] > [$box yMin] - [$halo yMin] && [$cell yMin] < [$box yMax] + [$halo yMax] } {
        incr in_halo
      }
    }
  }
  check {$in_halo == 0} "no cell inside a macro's keep-out ($in_halo)"
}

# Port registers next to their pins. Each stands in its interface's strip, and
# 30 um of wire costs some 15 ps against port budgets of 450 ps and more.
if { $stage == "place" } {
  puts "Checking the port registers"
  set far 0
  set missing {}
  set worst 0.0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [regexp {^(clk_|rst_|scan_|test_mode|pcs_rx)} $name] || [$bterm getNet] == "NULL" \
      || [lsearch {POWER GROUND} [$bterm getSigType]] >= 0 } {
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]

    # Look for the nearest register through buffers, inverters and at most one
    # gate such as an enable mux, skipping wide nets.
    set front [list [list [$bterm getNet] 0]]
    set seen [dict create]
    set best 1e9
    while { [llength $front] > 0 } {
      set front [lassign $front entry]
      lassign $entry net gates
      if { [dict exists $seen [$net getName]] || [llength [$net getITerms]] > 16 } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set input [$iterm isInputSignal]
        if { [$bterm getIoType] == "INPUT" && !$input || [$bterm getIoType] == "OUTPUT" && $input } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { [string match SDFH* $master] } {
          set box [$inst getBBox]
          set distance [um [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]]
          set best [expr {min($best, $distance)}]
          continue
        }
        set next [expr {[regexp {^(BUF|INV)} $master] ? $gates : $gates + 1}]
        if { $next > 1 } {
          continue
        }
        foreach other [$inst getITerms] {
          if { [$other getNet] != "NULL" && [$other isInputSignal] != $input } {
            lappend front [list [$other getNet] $next]
          }
        }
      }
    }
    if { $best == 1e9 } {
      lappend missing $name
    } else {
      set worst [expr {max($worst, $best)}]
      if { $best > 30.0 } {
        check_listed floorplan_port_register_distance 0 [format "port %s has its register %.1f um away" $name $best]
        incr far
      }
    }
  }
  if { [llength $missing] > 0 } {
    puts "note  [llength $missing] ports pass more than one gate before a register, such as [lrange $missing 0 4]"
  }
  check_listed floorplan_port_register_distance {$far == 0} \
    [format "every port register within 30 um of its pin (worst %.1f um)" $worst]

  # The receive array takes each PCS bit in every entry, so its fence stands over the pins.
  foreach channel {0 1} {
    set region [$block findRegion fence_u_rx_elastic$channel]
    set covered 0
    if { $region != "NULL" } {
      set fence [lindex [$region getBoundaries] 0]
      lassign [span [list pcs_rx${channel}_*]] low high
      set covered [expr {$low >= [$fence xMin] && $high <= [$fence xMax]}]
    }
    check $covered "the elastic FIFO $channel fence stands over the pcs_rx$channel pins"
  }
}

# Gray pointer groups: each first synchronizer stage stays next to the register
# that drives it. At 20 um a bit's wire costs some tens of ps against the 1.0 ns
# bound, and bits within 10 um of each other keep the spread small against 150 ps.
if { $stage == "place" } {
  puts "Checking the Gray pointer groups"
  set pairs 0
  set worst 0.0
  set buses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^(u_(rx_elastic|tx_cdc)[01][./]u_(write|read)\w*_sync)[./]first} $name -> bus] } {
      continue
    }
    if { ![dict exists $buses $bus] } {
      dict set buses $bus {}
    }
    # Trace the data pin back through up to three gates to the pointer register.
    # Buffers and inverters that timing repair puts on the way count as no
    # gate. The reset flops that gate the synchronizer's clear are left out.
    set nets [list [[$inst findITerm D] getNet]]
    set sources {}
    for { set depth 0 } { $depth < 3 && [llength $nets] > 0 } { incr depth } {
      set next {}
      for { set index 0 } { $index < [llength $nets] && $index < 64 } { incr index } {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
          if { ![$iterm isOutputSignal] } {
            continue
          }
          set driver [$iterm getInst]
          set master [[$driver getMaster] getName]
          if { [string match SDFH* $master] } {
            if { ![string match *reset* [$driver getName]] } {
              lappend sources $driver
            }
            continue
          }
          foreach input [$driver getITerms] {
            if { [$input isInputSignal] && [$input getNet] != "NULL" } {
              if { [regexp {^(BUF|INV)} $master] } {
                lappend nets [$input getNet]
              } else {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    set sources [lsort -unique $sources]
    set source NULL
    if { [llength $sources] == 1 } {
      set source [lindex $sources 0]
    }
    if { $source == "NULL" } {
      check 0 "$name is driven by one pointer register"
      continue
    }
    set a [$inst getBBox]
    set b [$source getBBox]
    set distance [um [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]]
    set worst [expr {max($worst, $distance)}]
    dict lappend buses $bus $distance
    incr pairs
  }
  set spread 0.0
  dict for {bus distances} $buses {
    if { [llength $distances] > 0 } {
      set spread [expr {max($spread, [tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances])}]
    }
  }
  check {[dict size $buses] == 8 && $pairs >= 8 && $worst <= 20.0 && $spread <= 10.0} \
    [format "%d Gray buses, %d bits, each within 20 um of its first stage (worst %.1f um) and within 10 um of the others (worst spread %.1f um)" \
    [dict size $buses] $pairs $worst $spread]
}

# scan chains
puts "Checking the scan flops and chains"
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|SDF)} $master] } {
    if { [string match SDFH* $master] } {
      lappend scan_flops $inst
    } else {
      incr plain
    }
  }
}
check {$plain == 0} "every flop is a scan flop ($plain plain, [llength $scan_flops] scan)"

# Trace a clock net back through buffers, inverters and clock gates to its port.
proc clock_port { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the next scan element on a net, through buffers: an SI pin or the chain's port.
proc next_scan { net port } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return [list port $bterm]
      }
    }
    set buffer NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
        return [list flop [$iterm getInst]]
      }
      if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "NULL" } {
      return {}
    }
    set net [[$buffer findITerm Y] getNet]
  }
  return {}
}

set first_stage {[./]first\M|[./]stage\\?\[0\\?\]}
set plan {clk_core 10 clk_rx0 2 clk_rx1 2 clk_tx 1 clk_reg 1}
if { $stage == "place" } {
  set visited [dict create]
  set chains_by_clock [dict create]
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port "scan_out\[$chain\]"
    set net [$scan_in getNet]
    set clocks {}
    set length 0
    set last ""
    set complete 0
    while { $net != "NULL" && $length <= [llength $scan_flops] } {
      set found [next_scan $net $port]
      if { $found == {} } {
        break
      }
      lassign $found kind object
      if { $kind == "port" } {
        set complete 1
        break
      }
      set last [$object getName]
      dict incr visited $last
      lappend clocks [clock_port [[$object findITerm CLK] getNet]]
      incr length
      set net [[$object findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    check {$complete && $length > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    check {[llength $clocks] == 1} "chain $chain has one clock ($clocks)"
    check {$last != "" && ![regexp $first_stage $last]} "chain $chain ends on $last, no synchronizer's first stage"
    dict lappend chains_by_clock [lindex $clocks 0] $chain
  }
  foreach {clock count} $plan {
    set have [expr {[dict exists $chains_by_clock $clock] ? [llength [dict get $chains_by_clock $clock]] : 0}]
    check {$have == $count} "$count chains on $clock ($have)"
  }
  set twice 0
  dict for {name count} $visited {
    if { $count > 1 } {
      incr twice
    }
  }
  check {[dict size $visited] == [llength $scan_flops] && $twice == 0} \
    "every scan flop in exactly one chain ([dict size $visited] of [llength $scan_flops], $twice twice)"
}

puts "Floorplan check ($stage): $checks checks, $failures failed, $listed listed in signoff/pending"
if { $failures > 0 } {
  exit 1
}
