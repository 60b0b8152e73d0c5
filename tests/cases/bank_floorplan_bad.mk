# llc_bank settings that break the floorplan rules: routing up to M7, and a row
# halo too short to keep rows out of the SRAM pin channels
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 2.16
export MAX_ROUTING_LAYER = M7
