# Placement padding

# Keep six free sites on each side of every XOR and XNOR gate. The CRC trees
# of the header units are built of them, switch on almost every cycle and,
# packed together, drew up to 60 times the mean power density, which set the
# static drop of the whole grid.
set spread_masters {}
foreach gate {XOR2xp5 XOR2x1 XOR2x2 XNOR2xp5 XNOR2x1 XNOR2x2} {
  foreach flavor {L SL} {
    lappend spread_masters ${gate}_ASAP7_75t_$flavor
  }
}
set_placement_padding -masters $spread_masters -left 6 -right 6
