# Pin placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign [plan_core_box] core_x1 core_y1 core_x2 core_y2
set pair_width [plan_pair_width]
set macro_height [plan_macro_height]
set center [expr {$die_width / 2.0}]

# North: MAC transmit, grant with the core clock and reset in its middle, and
# MAC receive. Each MAC group has its control bits toward the middle, where
# their logic is.
set grant [ports_matching {grant_*}]
set half [expr {[llength $grant] / 2}]
set mac_receive [concat [ports_matching {mac_rx_valid}] [ports_matching {mac_rx_llid*}] \
  [ports_matching {mac_rx_ctrl*}] [ports_matching {mac_rx_data*}]]
set north [concat [ports_matching {mac_tx_*}] [lrange $grant 0 [expr {$half - 1}]] \
  [ports_matching {clk_core rst_core_n}] [lrange $grant $half end] $mac_receive]
spread_pins $north north [expr {$core_x1 + $pair_width + $::plan_halo}] \
  [expr {$core_x2 - $pair_width - $::plan_halo}]

# South: RX0 | TX0 | clk_tx | TX1 | RX1, each receive group under its elastic
# FIFO. The transmit groups stand between the transmit pairs, since a register
# can't sit under a macro beside a pin.
set receive_end [expr {$core_x1 + $pair_width - $::plan_halo}]
set transmit_start [expr {$core_x1 + 2.0 * $pair_width + $::plan_halo}]
foreach channel {0 1} {
  set names [ports_matching [list pcs_rx${channel}_*]]
  set half [expr {[llength $names] / 2}]
  set receive($channel) [concat [lrange $names 0 [expr {$half - 1}]] \
    [ports_matching [list clk_rx$channel rst_rx${channel}_n]] [lrange $names $half end]]
  set transmit($channel) [ports_matching [list pcs_tx${channel}_*]]
}
spread_pins $receive(0) south $core_x1 $receive_end
spread_pins $transmit(0) south $transmit_start [expr {$center - 1.0}]
spread_pins [ports_matching {clk_tx rst_tx_n}] south [expr {$center - 1.0}] [expr {$center + 1.0}]
spread_pins $transmit(1) south [expr {$center + 1.0}] [expr {$die_width - $transmit_start}]
spread_pins $receive(1) south [expr {$die_width - $receive_end}] $core_x2

# West: register port, in the 24 um below the deskew pair and above the
# elastic FIFO. East: scan and test, in the same band.
set side_top [expr {$core_y2 - $macro_height - 2.0 * $::plan_halo}]
set side_bottom [expr {$side_top - 24.0}]
spread_pins [ports_matching {reg_* clk_reg rst_reg_n}] west $side_bottom $side_top
spread_pins [ports_matching {scan_en test_mode scan_in* scan_out*}] east $side_bottom $side_top

# stop on any port left out
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 902 "Port [$bterm getName] has no place in the pin plan"
  }
}
