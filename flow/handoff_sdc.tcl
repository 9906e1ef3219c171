# Stand-alone SDC of one mode at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc [file normalize $::env(HANDOFF_SDC)]
set output $::env(HANDOFF_OUT)
set digits 3

# read the routed design and its parasitics at this corner
puts "Hand-off SDC: $mode at $corner from $source_sdc"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Record every port delay as it is set. A delay against a reference pin
# becomes a plain number: inputs add the clock arrival at that register (late
# for -max, early for -min), outputs take away the opposite one, as the timer
# does with the pin.
set captured {}
foreach command {set_input_delay set_output_delay} {
  rename $command real_$command
  proc $command { args } [string map [list COMMAND $command] {
    lappend ::captured [list COMMAND $args]
    uplevel 1 [list real_COMMAND {*}$args]
  }]
}

# Write one recorded call as lines with plain numbers, one for each side.
proc port_delay_lines { command arguments ports_text } {
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr i]] }
      -reference_pin { set reference [lindex $arguments [incr i]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay - -clock_fall { lappend flags $word }
      default {
        if { [string match -* $word] && ![string is double -strict $word] } {
          error "port delay option $word is not handled"
        }
        lappend positional $word
      }
    }
  }
  if { [llength $positional] != 2 } {
    error "port delay with [llength $positional] values: $command $arguments"
  }
  lassign $positional delay objects
  if { $clock eq "" } {
    error "port delay without a clock: $command $arguments"
  }
  set clock [get_name [get_clocks $clock]]
  if { $ports_text eq "" } {
    set names [lsort [lmap port $objects { get_full_name $port }]]
    set ports_text "\[get_ports {[join $names]}\]"
  }
  if { $sides eq {} } {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set shift 0.0
    if { $reference ne "" } {
      set late [get_property $reference arrival_max_rise]
      set early [get_property $reference arrival_min_rise]
      if { $command eq "set_input_delay" } {
        set shift [expr { $side eq "max" ? $late : $early }]
      } else {
        set shift [expr { $side eq "max" ? -$early : -$late }]
      }
    }
    set value [format "%.${::digits}f" [expr { $delay + $shift }]]
    lappend lines [join [list $command -clock $clock {*}$flags -$side $value $ports_text]]
  }
  return $lines
}

# Split a file into its top-level commands, each with the comment and blank
# lines above it.
proc commands_of { path } {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set commands {}
  set leading {}
  set text ""
  foreach line $lines {
    if { $text eq "" && [regexp {^\s*(#.*)?$} $line] } {
      lappend leading $line
      continue
    }
    append text $line "\n"
    if { [info complete $text] } {
      lappend commands [list $leading [string trimright $text "\n"]]
      set leading {}
      set text ""
    }
  }
  lappend commands [list $leading ""]
  return $commands
}

# Run each command and write it out: files of the constraints folder are
# taken in whole, other sourced files and the reference pin lookups only run,
# and port delays are written with numbers.
set constraints_dir [file dirname $source_sdc]
proc expand { path } {
  set out {}
  set assignments {}
  set previous_script [info script]
  info script $path
  foreach entry [commands_of $path] {
    lassign $entry leading text
    set ::captured {}
    if { $text eq "" } {
      lappend out {*}$leading
      continue
    }
    if { [regexp {^\s*source\s+(.+)$} $text -> word] } {
      set target [file normalize [uplevel #0 [list subst $word]]]
      if { [file dirname $target] eq $::constraints_dir } {
        puts "Hand-off SDC: taking in $target"
        lappend out {*}$leading "# from [file tail $target]"
        lappend out {*}[expand $target]
      } else {
        # The helper propagates every clock once the tree is built, so the
        # output says so in its place.
        puts "Hand-off SDC: running $target, left out of the output"
        uplevel #0 [list source $target]
        lappend out "" "# clocks through the built trees" "set_propagated_clock \[all_clocks\]"
      }
      continue
    }
    uplevel #0 $text
    if { [regexp {^\s*set\s+\S+\s+\[at_mean_arrival\s} $text] } {
      lappend out {*}$leading
      continue
    }
    if { $::captured eq {} } {
      lappend out {*}$leading
      if { [regexp {^\s*set\s+(\w+)\s} $text -> name] } {
        lappend assignments [list $name [llength $out] [llength [split $text "\n"]]]
      }
      lappend out {*}[split $text "\n"]
      continue
    }
    # Keep the port expression of a single call, and name the ports of a loop.
    set ports_text ""
    if { [llength $::captured] == 1 } {
      regexp {^\s*set_\w+_delay\s+\{\*\}\$\w+\s+-m(?:ax|in)\s+\S+\s+(.+)$} $text -> ports_text
    }
    lappend out {*}$leading
    foreach call $::captured {
      lassign $call command arguments
      lappend out {*}[port_delay_lines $command $arguments $ports_text]
    }
  }
  info script $previous_script

  # Drop a variable that only the replaced port delays read.
  foreach assignment [lreverse $assignments] {
    lassign $assignment name start count
    set rest [join [lrange $out [expr { $start + $count }] end] "\n"]
    if { ![regexp "\\\$$name\\M" $rest] } {
      set out [lreplace $out $start [expr { $start + $count - 1 }]]
    }
  }
  return $out
}

set body [expand $source_sdc]

# Only a title stands above the set_cmd_units line of the source.
set first [lsearch -regexp $body {^\s*[^#\s]}]
set title [lindex $body 0]
set header [list \
  "$title, $corner corner, stand-alone" \
  "" \
  "# Written by flow/handoff_sdc.tcl from [file tail $source_sdc] on the routed" \
  "# database with its parasitics at $corner. Each port delay is the budget plus" \
  "# the clock arrival at the register nearest the mean arrival of its clock at" \
  "# this corner, so the file holds for $corner only." \
  ""]
set body [concat $header [lrange $body $first end]]

# Refuse a file that still leans on the helper or on anything outside.
foreach line $body {
  if { [regexp {^\s*source\s|at_mean_arrival|-reference_pin} $line] } {
    error "stand-alone SDC keeps: $line"
  }
}

set handle [open $output w]
puts $handle [join $body "\n"]
close $handle
puts "Hand-off SDC: wrote $output"

# Report the worst paths under the source constraints, as sign-off reads them.
if { [info exists ::env(HANDOFF_REPORT)] } {
  set report ""
  foreach command [list {report_worst_slack -max -digits 2} {report_worst_slack -min -digits 2} \
      {report_tns -digits 2} \
      {report_checks -path_delay max -group_path_count 5 -format full -fields {slew cap} -digits 2} \
      {report_checks -path_delay min -group_path_count 5 -format full -fields {slew cap} -digits 2}] {
    with_output_to_variable text $command
    append report $text "\n"
  }
  set handle [open $::env(HANDOFF_REPORT) w]
  puts $handle "Worst paths, $mode mode, $corner corner, [file tail $source_sdc] on the routed database\n"
  puts -nonewline $handle $report
  close $handle
  puts "Hand-off SDC: wrote $::env(HANDOFF_REPORT)"
}
