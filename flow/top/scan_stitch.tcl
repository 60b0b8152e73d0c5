# Top scan chains by location, after global placement
# Chain 8 takes every top flop on clk, gated clocks included, and chain 9 every flop on
# ring_clk. Each starts at its scan_in pin below the west strip, sweeps the lower half of
# the die west to east in 5 um columns walked alternately up and down, and comes back
# through the upper half east to west. SDFH has only QN, so a chain inverts at every flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {5 * $dbu}]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of each chain
set chains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chains $root]} {
    utl::error FLW 40 "scan flop [$inst getName] is clocked from '$root', not clk or ring_clk"
  }
  dict lappend chains $root $inst
}

# Port buffers
proc port_buffer {name port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Buffers and ties left without loads once a port is rewired
proc remove_dangling {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc rewire_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        remove_dangling [[$inst findITerm Y] getNet]
      }
    }
    remove_dangling $old
  }

  # The net takes the port's name: the Verilog writer leaves an input port
  # unconnected when its net has another name.
  set leftover [$block findNet $port]
  if {$leftover ne "NULL" && ![llength [$leftover getITerms]]} {
    odb::dbNet_destroy $leftover
  }
  set net [odb::dbNet_create $block $port]
  $bterm connect $net
  return $net
}

foreach {root index} {clk 8 ring_clk 9} {
  set flops [dict get $chains $root]
  if {![llength $flops]} {
    utl::error FLW 41 "no scan flops on $root"
  }

  # Order: lower half west to east, upper half east to west
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set column [expr {$x / $column_width}]
    if {$y < $middle_y} {
      set half 0
      set step $column
    } else {
      set half 1
      set step [expr {-$column}]
    }
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $half $step $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }

  # A synchronizer's first stage never ends a chain, since its output would reach a port.
  set i [expr {[llength $ordered] - 1}]
  while {$i >= 0 && [string match *stage1* [[lindex $ordered $i] getName]]} {
    incr i -1
  }
  if {$i < 0} {
    utl::error FLW 42 "chain $index holds only synchronizer first stages"
  }
  set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]

  # Stitch
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"
  set buffer [port_buffer "scan_in_${index}_buffer" $in_port]
  [$buffer findITerm A] connect [rewire_port $in_port]

  # Chain head delay
  # The chain's first flop can be clocked 100 ps after the mean arrival that scan_in
  # counts from, and run top-route-4 missed shift hold there by 9.6 ps once routed. Shift
  # runs at 10 ns, so a second buffer at the port costs nothing.
  set delay [port_buffer "scan_in_${index}_delay" $in_port]
  set delayed_net [odb::dbNet_create $block "scan_chain_${index}_port"]
  [$buffer findITerm Y] connect $delayed_net
  [$delay findITerm A] connect $delayed_net
  set chain_net [odb::dbNet_create $block "scan_chain_${index}_in"]
  [$delay findITerm Y] connect $chain_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $chain_net
    }
  }
  set buffer [port_buffer "scan_out_${index}_buffer" $out_port]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect [rewire_port $out_port]

  utl::info FLW 43 "chain $index: [llength $ordered] flops on $root from $in_port to $out_port"
}

# The new buffers join the supply nets by the power grid's rules
global_connect
