# Macro placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_core_box] core_x1 core_y1 core_x2 core_y2
set macro_height [plan_macro_height]

# find the eight macros by master and unit
set found 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set role [plan_macro_role $inst]
  if { $role == {} } {
    utl::error FLW 903 "Macro [$inst getName] belongs to no buffer of the plan"
  }
  set macro($role) $inst
  incr found
}
if { $found != 8 } {
  utl::error FLW 904 "Found $found macros, expected 8"
}

# Put one pair with its outer edge at x_outer, data macro outside and control
# macro inside, and return its inner edge. West pairs are mirrored so that every
# pin edge faces the core.
proc place_pair { unit channel x_outer y } {
  upvar macro macro
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set data $macro([list $unit $channel data])
  set control $macro([list $unit $channel control])
  set data_width [expr {[[$data getMaster] getWidth] / double($dbu)}]
  set control_width [expr {[[$control getMaster] getWidth] / double($dbu)}]

  # Snap the inner column onto the site grid away from the outer one, so
  # that the channel never shrinks below its width.
  if { $channel == 0 } {
    set orient MY
    set data_x $x_outer
    set control_x [expr {0.054 * ceil(($x_outer + $data_width + $::plan_channel) / 0.054 - 1e-6)}]
    set inner [expr {$control_x + $control_width}]
  } else {
    set orient R0
    set data_x [expr {$x_outer - $data_width}]
    set control_x [expr {0.054 * floor(($data_x - $::plan_channel - $control_width) / 0.054 + 1e-6)}]
    set inner $control_x
  }

  # keep the pins on the M4 tracks
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  foreach inst [list $data $control] x [list $data_x $control_x] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-16s %s at %.3f %.3f" [$inst getName] \
      [[$inst getMaster] getName] $orient $x $y]
  }
  return $inner
}

# deskew pairs in the north corners, flush with the core's edges
set north_y [expr {$core_y2 - $macro_height}]
set west_inner [place_pair rx_deskew 0 $core_x1 $north_y]
set east_inner [place_pair rx_deskew 1 $core_x2 $north_y]

# transmit pairs on the south edge, inboard of the deskew pairs, so that no macro stands above another
set west_middle [place_pair tx_buffer 0 [expr {0.054 * ceil($west_inner / 0.054 - 1e-6)}] $core_y1]
set east_middle [place_pair tx_buffer 1 [expr {0.054 * floor($east_inner / 0.054 + 1e-6)}] $core_y1]

# Give each macro its keep-out. Rows under it are cut by the tap step.
set halo [expr {round($::plan_halo * $dbu)}]
foreach role [array names macro] {
  odb::dbBox_create $macro($role) $halo $halo $halo $halo
}

# Stop if the transmit pairs leave a middle gap that is neither 0 nor wide enough for taps.
set middle [expr {$east_middle - $west_middle}]
puts [format "Macro gap between the transmit pairs: %.2f um" $middle]
if { $middle < $::plan_channel } {
  utl::error FLW 905 [format "Gap between the transmit pairs is %.2f um" $middle]
}
