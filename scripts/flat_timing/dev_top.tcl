# Development stand-ins for the routed top: a netlist and placement-estimate parasitics
foreach lib $::env(DEV_LIBS) {
  read_liberty $lib
}
read_db $::env(DEV_ODB)
write_verilog $::env(DEV_NETLIST)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(DEV_SPEF)
