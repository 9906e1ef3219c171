# Slack by clock

estimate_parasitics -placement

# worst and total negative slack of each clock's paths at the slow corner
set report [open $::env(REPORTS_DIR)/3_clocks.rpt w]
puts $report [format "%-10s %10s %12s %8s" clock "wns (ps)" "tns (ps)" failing]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -corner slow -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  set failing [find_timing_paths -path_group $name -corner slow -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set line [format "%-10s %10.1f %12.1f %8d" $name $wns $tns [llength $failing]]
  puts $report $line
  puts "Clock slack: $line"
}
close $report
