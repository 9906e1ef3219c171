# Layout picture

# read the libraries' views and the saved stage
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply straps from the session, so that the cells show. The
# headless view takes no display controls.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

# Give the resolution, about 1,800 pixels across the die. Without it the
# headless image can grow too large to write.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
save_image -resolution [expr {$width / 1800.0}] $::env(PICTURE_PNG)
