# Port group slack of the block or of its timing model

set kind $::env(SLACK_KIND)
set sdc $::env(SLACK_SDC)
set output $::env(SLACK_OUT)

# Interfaces by port name, first match wins. Clock ports are not timed here.
set interfaces {
  mac_tx mac_tx_*
  mac_rx mac_rx_*
  grant grant_*
  pcs_rx0 pcs_rx0_*
  pcs_rx1 pcs_rx1_*
  pcs_tx0 pcs_tx0_*
  pcs_tx1 pcs_tx1_*
  reg reg_*
  scan scan_*
  test test_mode
  reset rst_*
}

# read the design: flat with parasitics, or the model in a wrapper
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
if { $kind eq "flat" } {
  puts "Slack: flat block $::env(SLACK_DB) with $::env(SLACK_SPEF)"
  read_db $::env(SLACK_DB)
  read_spef $::env(SLACK_SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
} elseif { $kind eq "model" } {
  puts "Slack: model $::env(SLACK_MODEL) in $::env(SLACK_WRAPPER)"
  foreach lef $::env(SLACK_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(SLACK_MODEL)
  read_verilog $::env(SLACK_WRAPPER)
  link_design mcrs_wrapper

  # Take only the boundary constraints, since the block's own cells and
  # exceptions are inside the model. Its checks already carry the derates and
  # its delays do not, so the global derates stay, as on any cell.
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set kept {}
  set dropped_names {}
  set dropped 0
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if { ![info complete $command] } {
      continue
    }
    set inner [regexp {get_cells|get_lib_cells} $command]
    foreach name $dropped_names {
      if { [regexp "\\\$$name\\M" $command] } {
        set inner 1
      }
    }
    if { $inner } {
      if { [regexp {^\s*set\s+(\w+)\s} $command -> name] } {
        lappend dropped_names $name
      }
      incr dropped
    } else {
      append kept $command
    }
    set command ""
  }
  set boundary_sdc [file rootname $output].boundary.sdc
  set handle [open $boundary_sdc w]
  puts -nonewline $handle $kept
  close $handle
  puts "Slack: $dropped commands of $sdc left out for the model, the rest in $boundary_sdc"
  read_sdc $boundary_sdc
  set_propagated_clock [all_clocks]
} else {
  error "SLACK_KIND must be flat or model, not $kind"
}

# Worst setup and hold slack over the ports of each interface and direction.
# A port with no timed path has no slack and is counted apart.
set clock_ports [get_ports clk_*]
set worst [dict create]
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { [lsearch -exact $clock_ports $port] >= 0 || [string match clk_* $name] } {
    continue
  }
  set group ""
  foreach {interface pattern} $interfaces {
    if { [string match $pattern $name] } {
      set group "$interface [get_property $port direction]"
      break
    }
  }
  if { $group eq "" } {
    error "port $name belongs to no interface"
  }
  incr ports
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
      continue
    }
    set key [list $group $check]
    if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
      dict set worst $key $slack
    }
  }
  dict lappend members $group $name
}

set handle [open $output w]
dict for {group names} $members {
  set line [list $group [llength $names]]
  foreach check {setup hold} {
    set key [list $group $check]
    lappend line [expr { [dict exists $worst $key] ? [format %.2f [dict get $worst $key]] : "none" }]
  }
  puts $handle [join $line "\t"]
  puts [format "Slack: %-14s %3d ports  setup %9s  hold %9s" {*}$line]
}
close $handle
puts "Slack: $ports ports in [dict size $members] groups written to $output"
