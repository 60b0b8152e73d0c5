# Static IR drop of the top's grid on the floorplan, with only the macros drawing current
#
# Each bank and top SRAM draws the power that sign-off's IR check gave it in run top-route-2
# (67 mW and 4.09 mW). No Liberty is read, as in sign-off: with the SRAMs' Liberty loaded, the
# solver adds their own power and the SRAM figures come out far too high. Fails above
# FLOORPLAN_IR_MAX percent.

read_db $::env(FLOORPLAN_IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A trial grid, built on the database before its grid (2_3_floorplan_tapcell.odb), with its
# bumps
if {[info exists ::env(FLOORPLAN_IR_PDN)]} {
  source $::env(FLOORPLAN_IR_PDN)
  pdngen
  source [file join [file dirname [info script]] bumps.tcl]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { odb::dbInst_destroy $inst }
}

# Sign-off's layer resistances
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "llc_bank"} { psm::set_inst_power $inst [sta::cmd_scene] $::env(FLOORPLAN_IR_BANK_W) }
  if {[string match fakeram* $master]} { psm::set_inst_power $inst [sta::cmd_scene] $::env(FLOORPLAN_IR_SRAM_W) }
}

# Bump feed points as sources, 1.6 um squares on M9
set file [open $::env(TOP_POWER_SOURCES)]
set text [read $file]
close $file
set worst 0
foreach net_name {VDD VSS} {
  if {![regexp "sources.$net_name = \\\[(\[^\n\]*)\\\]\n" $text -> list]} {
    utl::error FLW 80 "no $net_name sources in $::env(TOP_POWER_SOURCES)"
  }
  set net [$block findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net floorplan_ir_$net_name] }
  set pin [odb::dbBPin_create $port]
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * 1000)}] [expr {round(($y - 0.8) * 1000)}] \
      [expr {round(($x + 0.8) * 1000)}] [expr {round(($y + 0.8) * 1000)}]
  }
  $pin setPlacementStatus FIRM
  set voltages $::env(FLOORPLAN_IR_OUT)/$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # Worst macro
  set csv [open $voltages]
  gets $csv
  set low {-1 ""}
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] inst - - - - volts
    set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
    if {$drop > [lindex $low 0]} { set low [list $drop $inst] }
  }
  close $csv
  set percent [expr {100.0 * [lindex $low 0] / 0.7}]
  puts [format "floorplan_ir: %s worst %.2f%% at %s" $net_name $percent [lindex $low 1]]
  set worst [expr {max($worst, $percent)}]
}

if {$worst > $::env(FLOORPLAN_IR_MAX)} {
  puts [format "floorplan_ir: FAIL, %.2f%% against %s%%" $worst $::env(FLOORPLAN_IR_MAX)]
  exit 1
}
puts [format "floorplan_ir: pass, %.2f%% against %s%%" $worst $::env(FLOORPLAN_IR_MAX)]
