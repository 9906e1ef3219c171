# Power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Put an M5 strap pair every 0.9 um, an M6 pair every 1.8 um and an M7 pair
# every 5.4 um. The CRC gates of the header units draw many times the mean
# power density, and the drop there is mostly along the thin M1 and M2 rails
# between their vias up to M5, so the M5 pitch sets it. The CRC gates are also
# spread in placement (padding.tcl). Estimated at 93 mW (default activity plus
# the SRAM figures), the routed block dropped 2.7% on VDD and 2.4% on VSS with
# M5 every 1.35 um and M6 every 2.7 um, and 2.1% and 1.9% with this grid
# before the spreading. M5 every 0.675 um dropped 1.8%, but left M5 almost
# without signal tracks. Narrow M5 straps gave 2.9%, and M2 rails of the next
# legal width (0.09 um) left the full adders' SN pins without access.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 1.8 -offset 0.513

# upper straps, VDD and VSS evenly spaced
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.4

# Space the cuts of the upper via arrays out: pdngen's default arrays break
# the deck's cut spacing on V6 and V7, and the GDS wire check on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Run the core's M5 and M6 straps over the SRAMs too, whose supply pins are
# horizontal on M4, and join them there. An M5 pair every 0.9 um crosses even
# the narrow control macro, where the sparse M7 straps can miss it.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch $macro_masters [$master getName]] < 0 } {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
