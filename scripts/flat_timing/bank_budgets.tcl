# Port delays of llc_bank as its own constraints set them, written out for the port budget check
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BANK_NETLIST)
link_design llc_bank

set ::SIGNOFF_MODE $::env(FLAT_MODE)
read_sdc $::env(FLAT_BANK_SDC)
write_sdc -no_timestamp $::env(FLAT_BUDGETS)
