# ECO patch synthesis

# Arguments: output folder, patch top, SDC, then the patch sources.
lassign $argv out_dir top constraints
set sources [lrange $argv 3 end]
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# Read the slow corner as the block's synthesis does, LVT first
foreach vt {L SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz
                 OA_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Bar the cells that the block's synthesis bars. Full adders are barred too:
# the first patch built its compares as ripple chains of FAx1, which took
# 1.07 ns at SS once routed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* FAx1*}

# Read the patch
read_rtl -top $top $sources

# Keep the registers under their names and polarity, as the block's synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none

# Constrain and synthesize
read_sdc $constraints
synthesize
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cells.txt
report_checks -group_path_count 5 -format end > $out_dir/timing.txt
report_checks > $out_dir/timing_worst.txt
