# Bank power grid
#
# M1 and M2 rails follow the rows. M5 and M6 straps cover the core, and the M6
# straps are the supply pins that the top joins from M7. Over the SRAMs a grid
# of its own drops M5 straps onto their M4 supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid
# Two strap pairs per SRAM, 3.6 um from its pin edge, leave most of M5 over the
# array to the signals that climb out of the pin channels. Without a halo the
# core straps run on up the channels and join the M6 straps over the SRAMs to
# the rest of the grid.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [lsearch -exact $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 8.4 -offset 3.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
