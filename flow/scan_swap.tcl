# Scan flop swap

# Replace every plain flop by its scan twin in the database. scan_replace
# fails on this kit, so the swap is done here: SE goes to scan_en, and SI is
# left open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "No scan_en net to drive the scan flops"
}

# collect the flops first, since the loop replaces instances
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  regsub {^DFFHQN} $master SDFH twin_name
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 911 "No scan twin $twin_name for $name"
  }

  # note the signal connections, then rebuild the instance under its own name
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops"

# Read the constraints again. Replacing an instance drops it from every
# exception that names it, which would leave the crossings' bounds unapplied.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
