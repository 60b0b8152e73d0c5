# Cells kept out of mapping and repair
# The platform assigns DONT_USE_CELLS unconditionally, so the makefile that runs
# the flow passes this list on make's command line. Yosys would otherwise map
# every flop to DFFHQx4, which has no scan twin.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
