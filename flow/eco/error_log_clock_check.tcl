# Error log ECO: clock leaf and scan chain of every new flop

foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(ERROR_LOG_FINAL_DB)
set block [ord::get_db_block]

# New flops are the scan flops that release 1.1's top does not have.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ERROR_LOG_BASE_DB)
set base_block [[$base_db getChip] getBlock]
set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [$base_block findInst [$inst getName]] eq "NULL"} {
    lappend new_flops $inst
  }
}

# Neighbours and the clock nets that they had in release 1.1
proc register_named {block name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach inst [$block getInsts] {
    set candidate [$inst getName]
    if {$candidate eq $escaped || [string first "$escaped\$" $candidate] == 0} {
      return $inst
    }
  }
  utl::error FLW 740 "no register $name"
}
set neighbour_of {}
set base_leaf {}
foreach flop $new_flops {
  set name [string map {\\[ [ \\] ]} [$flop getName]]
  foreach pair $::env(ERROR_LOG_NEIGHBOURS) {
    lassign [split $pair =] flop_prefix register
    if {[string first $flop_prefix $name] == 0} {
      set neighbour [register_named $block $register]
      dict set neighbour_of [$flop getName] $neighbour
      set base_neighbour [$base_block findInst [$neighbour getName]]
      dict set base_leaf [$flop getName] [[[$base_neighbour findITerm CLK] getNet] getName]
      break
    }
  }
}
odb::dbDatabase_destroy $base_db
if {![llength $new_flops]} {
  utl::error FLW 741 "no new flop in $::env(ERROR_LOG_FINAL_DB)"
}

# Bad input for the check
if {[info exists ::env(ERROR_LOG_CLOCK_FAULT)] && $::env(ERROR_LOG_CLOCK_FAULT) ne ""} {
  source $::env(ERROR_LOG_CLOCK_FAULT)
}

# Clocks of the netlist, as sign-off sets them in func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ERROR_LOG_SDC)

set timing_cells {}
foreach cell [get_cells *] {
  dict set timing_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
proc clocks_at {inst} {
  set pin [get_pins -of_objects [dict get $::timing_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  return [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
}

# Cells from a clock pin back to a port, or the first cell that is neither buffer nor inverter
proc clock_trace {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $cells]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $cells]
    }
    set inst [$driver getInst]
    lappend cells [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [list "" $cells]
    }
    set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  }
  return [list "" $cells]
}

source $::env(ERROR_LOG_SCAN_ORDER)
set chains {}
foreach index $::env(ERROR_LOG_CHAINS) {
  dict set chains $index [scan_order::walk [$block findNet scan_chain_${index}_in] \
    [$block findInst scan_out_${index}_buffer]]
}

set failures 0
proc miss {text} {
  utl::warn FLW 742 $text
  incr ::failures
}

foreach flop $new_flops {
  set name [$flop getName]
  set clock_pin [$flop findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL"} {
    miss "$name: clock pin open"
    continue
  }

  # Clock leaf
  lassign [clock_trace $clock_pin] port cells
  if {$port ne "clk"} {
    miss "$name: clock net [$leaf getName] reaches [lindex $cells end] ([join $cells { < }]), not the clk port through buffers"
  }
  set inverters [llength [lsearch -all -regexp $cells {^(INV|CKINV)}]]
  if {$inverters % 2} {
    miss "$name: clock net [$leaf getName] is inverted $inverters times"
  }
  if {[clocks_at $flop] ne "clk"} {
    miss "$name: clocked by [join [clocks_at $flop] { and }], not clk alone"
  }
  if {![dict exists $neighbour_of $name]} {
    miss "$name: no neighbour named in ERROR_LOG_NEIGHBOURS"
    continue
  }
  set neighbour [dict get $neighbour_of $name]
  if {[[$neighbour findITerm CLK] getNet] ne $leaf || [$leaf getName] ne [dict get $base_leaf $name]} {
    miss "$name: clock net [$leaf getName] is not [dict get $base_leaf $name], the leaf of [$neighbour getName]"
  }

  # Scan chain
  set chain ""
  dict for {index flops} $chains {
    if {$flop in $flops} {
      set chain $index
    }
  }
  if {$chain eq ""} {
    miss "$name: in no scan chain"
    continue
  }
  foreach member [dict get $chains $chain] {
    if {[clocks_at $member] ne "clk"} {
      miss "$name: chain $chain holds [$member getName], clocked by [join [clocks_at $member] { and }]"
      break
    }
  }
  utl::info FLW 743 "$name: leaf [$leaf getName], [llength $cells] buffers from port $port, chain $chain"
}

if {$failures} {
  utl::error FLW 744 "error log clock check: $failures misses on [llength $new_flops] new flops"
}
utl::info FLW 745 "error log clock check: [llength $new_flops] new flops on ungated clk leaves of their neighbours and on clk chains"
