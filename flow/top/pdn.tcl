# Power grid of llc_slice: cell rails up to an M8/M9 mesh under the bump array

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M5 and M6 straps serve the top's own cells and SRAMs in the strips and channels, and
# pdngen cuts them back where the banks occupy those layers. M6 is sparse, because the
# bank chains cross the column channels on it. M7 runs over everything and lands on the
# banks' M6 supply pins. The M8/M9 mesh alternates VDD and VSS every 3.33 um, six pairs a
# bump pitch, so that every bump's 16 um pad covers two straps of its own net. M9 is thin
# and a strap may be no wider than 2 um: in run top-route-2, with one 1.6 um pair a bump
# and M7 at 10.8 um, the banks saw 5% of drop on a floorplan check with only the macros
# drawing current, against 1.5% now.
set bump_pitch $::env(TOP_BUMP_PITCH)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set bump_x0 [expr {fmod($die_width, $bump_pitch) / 2}]
set bump_y0 [expr {fmod($die_height, $bump_pitch) / 2}]
set mesh_width 1.8
set mesh_pitch [expr {$bump_pitch / 6.0}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_offset 4.0

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$bump_y0 - $mesh_offset}] -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$bump_x0 - $mesh_offset}] -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts 78 nm apart, because the deck wants 45 nm between V6 cuts where pdngen puts 34.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# Cuts 114 nm apart on V8, which pdngen would pack denser than the deck allows.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# Their supply pins are M6 straps, which the top's M7 joins from above. The top's straps
# keep 1 um off the banks' east and west edges, where the chain pins are: in run top-route-2
# a VSS strap ending 0.14 um from a bank's edge left the router 26 violations there.
define_pdn_grid -name banks -macro -cells llc_bank -voltage_domains CORE -halo {1 0 1 0} -grid_over_boundary
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# Top SRAMs
# Their supply pins are M4 rails, and each draws about 4 mW. In run top-route-2 the core
# grid's thin M5 straps carried that current up to 10 um to the sparse M6 (11.8% of drop at
# the samplers). Their own grid now takes the rails straight up through dense M5 to M8
# straps over the macro, which land on the mesh's M9 straps above it.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} \
  -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.384 -pitch 1.344 -offset 0.5
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M8 -width 1.2 -spacing 1.2 -pitch 4.8 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid srams -layers {M7 M8}
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch {0.114 0.114}
