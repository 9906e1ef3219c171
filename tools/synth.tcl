# MCRS synthesis

# Arguments: output folder, FIFO depth, then the RTL files in design order.
lassign $argv out_dir fifo_depth
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir/reports

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set constraints [file normalize [file dirname [info script]]/../constraints/mcrs_func.sdc]

set_thread_count 8

# Read the slow corner, LVT first and SLVT second. The first file sets the
# time unit (ps), so the fakeram views (ns) come last.
foreach vt {L SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                 OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x34.lib

# Read the wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef
flow_source $platform/setRC.tcl

# Bar cells as the platform does. DFFHQx4 and the asynchronous-reset flop have
# no scan twin, and ICG cells are barred only for inference: the clock-gate
# wrapper instantiates its own, which stays.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}

# Read the design
read_rtl -top mcrs -parameter FIFO_DEPTH=$fifo_depth $rtl_files

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build choices whose arms agree so that the gates know what the RTL knows.
# Without it a four-state run of the netlist shows x on mac_rx_ctrl after reset.
set_design_rules -needed_arms

# Constrain
read_sdc -read_dir /opt/signoff $constraints

# Synthesize, keeping the stages for the equivalence check
synthesize -stages $out_dir/stages
write_netlist $out_dir/mcrs.v

# Report size and timing
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_check_types > $out_dir/reports/electrical.txt
write_register_record $out_dir/reports/registers.tsv

# Report the worst paths inside each clock, then those that cross into it
set timing_report $out_dir/reports/timing.txt
file delete $timing_report
foreach clock {clk_core clk_tx clk_rx0 clk_rx1 clk_reg} {
  puts "worst paths of $clock"
  report_checks -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 3 -format end >> $timing_report
  report_checks -from [get_clocks $clock] -to [get_clocks $clock] >> $timing_report
  report_checks -to [get_clocks $clock] -group_path_count 3 -format end >> $timing_report
}

# Count instances by threshold voltage
set total 0
set slvt 0
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match DFF* $master]} {
    incr flops
  }
}
set share [expr {100.0 * $slvt / $total}]
set summary [open $out_dir/reports/summary.txt w]
puts $summary "fifo_depth $fifo_depth"
puts $summary "instances $total"
puts $summary "flops $flops"
puts $summary "slvt_instances $slvt"
puts $summary [format "slvt_share_pct %.1f" $share]
close $summary
puts [format "instances %d, flops %d, SLVT %d (%.1f%%)" $total $flops $slvt $share]
if {$share > 35.0} {
  flow_warning [format "SLVT share %.1f%% is over the 35%% limit" $share]
}
