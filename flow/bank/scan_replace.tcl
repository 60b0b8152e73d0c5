# Scan flop replacement
#
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with D,
# CLK and QN kept and SE on scan_en. SI stays open until the chain is stitched
# after global placement. OpenROAD's scan_replace fails on ASAP7, and
# swapMaster refuses masters with other pins, so each flop is rebuilt.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 20 "no scan_en net"
}

set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

# Any other register would stay off the chain
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others]} {
  utl::error FLW 21 "registers without a scan twin: [lrange $others 0 9]"
}
utl::info FLW 22 "replaced $replaced flops with scan flops"
