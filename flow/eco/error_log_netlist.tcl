# Cones of the registers that the error log patch changes, copied into release 1.1's routed top

set step_start [clock milliseconds]
proc step_done {label} {
  global step_start
  set now [clock milliseconds]
  utl::info FLW 701 [format "%s: %.1f s" $label [expr {($now - $step_start) / 1000.0}]]
  set step_start $now
}

set base_dir $::env(ERROR_LOG_BASE_DIR)
set work_dir $::env(ERROR_LOG_WORK_DIR)
set prefix $::env(ERROR_LOG_PREFIX)
file mkdir $work_dir [file dirname $::env(ERROR_LOG_OUTPUT)] [file dirname $::env(ERROR_LOG_REPORT)]

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
step_done "database and slow corner Liberty read"

# Cells by name, as the netlists write them
set cells {}
set names [open $work_dir/database_cells.txt w]
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  dict set cells $name $inst
  puts $names "$name [[$inst getMaster] getName]"
}
close $names

proc find_cell {name} {
  global cells
  if {![dict exists $cells $name]} {
    utl::error FLW 702 "no cell $name in the database"
  }
  return [dict get $cells $name]
}

# Cone comparison and copy plan
set error_log_registers {}
set error_log_cells {}
exec python3 [file dirname [info script]]/error_log_cones.py plan --liberty {*}$::env(SLOW_LIB_FILES) \
  --work $work_dir --base $base_dir/1_2_yosys.v --patched $::env(ERROR_LOG_PATCHED) \
  --database-cells $work_dir/database_cells.txt --neighbour {*}$::env(ERROR_LOG_NEIGHBOURS) \
  --prefix $prefix --plan $work_dir/plan.tcl >@ stdout 2>@ stderr
source $work_dir/plan.tcl
step_done "cones compared"

# Anchors, at a changed register or at a new one's neighbour
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchors {}
foreach register $error_log_registers {
  lassign $register name state
  set neighbour [lindex $register 4]
  dict set anchors $name [cell_center [find_cell [expr {$state eq "new" ? $neighbour : $name}]]]
}

set cell_anchor {}
foreach cell $error_log_cells {
  lassign $cell name master loads
  set x 0
  set y 0
  foreach load $loads {
    lassign [dict get $anchors $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  dict set cell_anchor $name [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Leaf nets
# A net that repair buffered is taken at the buffer output nearest to the new loads. Only
# BUF cells are followed, because an inverter would invert and the hold cells (HB) delay
# paths that the new loads do not share.
proc nearest_net {net anchor} {
  lassign $anchor anchor_x anchor_y
  set best $net
  set best_distance {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    set distance {}
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [cell_center [$iterm getInst]] x y
      set d [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$distance eq {} || $d < $distance} {
        set distance $d
      }
      if {[$iterm isInputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$distance ne {} && ($best_distance eq {} || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set created_nets {}
set changed_nets {}
set added_cells {}
proc token_net {token anchor} {
  global block prefix created_nets added_cells db
  set arguments [lassign $token kind]
  switch $kind {
    new {
      set net [$block findNet [lindex $arguments 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $arguments 0]]
        lappend created_nets [$net getName]
      }
      return $net
    }
    const {
      set master [$db findMaster [expr {[lindex $arguments 0] eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set name ${prefix}tie_[llength $added_cells]
      set tie [odb::dbInst_create $block $master $name]
      $tie setLocation {*}$anchor
      $tie setPlacementStatus PLACED
      lappend added_cells [list $name [$master getName] $anchor]
      set net [odb::dbNet_create $block ${name}_net]
      lappend created_nets [$net getName]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
      }
      return $net
    }
    port {
      set port [$block findBTerm [lindex $arguments 0]]
      if {$port eq "NULL"} {
        utl::error FLW 708 "no port [lindex $arguments 0] in the database"
      }
      return [nearest_net [$port getNet] $anchor]
    }
    dpin {
      return [[[find_cell [lindex $arguments 0]] findITerm D] getNet]
    }
    default {
      lassign $arguments name pin
      return [nearest_net [[[find_cell $name] findITerm $pin] getNet] $anchor]
    }
  }
}

proc connect_pin {inst pin net} {
  global changed_nets
  [$inst findITerm $pin] connect $net
  dict set changed_nets [$net getName] 1
}

# New gates, at their anchor, not legalized
foreach cell $error_log_cells {
  lassign $cell name master_name loads pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set anchor [dict get $cell_anchor $name]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend added_cells [list $name $master_name $anchor]
  foreach {pin token} $pins {
    connect_pin $inst $pin [token_net $token $anchor]
  }
}

# Changed registers and new scan flops
# A new flop takes its neighbour's master and scan enable. Its CLK and SI stay open for the
# physical half, which connects them to the neighbour's clock leaf and scan chain.
set old_d_nets {}
set flops {}
foreach register $error_log_registers {
  lassign $register name state d_token qn_token neighbour
  set anchor [dict get $anchors $name]
  if {$state eq "changed"} {
    set inst [find_cell $name]
    set d_pin [$inst findITerm D]
    lappend old_d_nets [$d_pin getNet]
    dict set changed_nets [[$d_pin getNet] getName] 1
    $d_pin disconnect
    connect_pin $inst D [token_net $d_token $anchor]
    continue
  }
  set twin [find_cell $neighbour]
  set master [$twin getMaster]
  if {![regexp {^SDFHx} [$master getName]]} {
    utl::error FLW 703 "neighbour $neighbour of $name is a [$master getName], not a scan flop"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  dict set cells $name $inst
  $inst setLocation {*}[$twin getLocation]
  $inst setPlacementStatus PLACED
  lappend added_cells [list $name [$master getName] $anchor]
  connect_pin $inst D [token_net $d_token $anchor]
  if {$qn_token ne {}} {
    connect_pin $inst QN [token_net $qn_token $anchor]
  }
  connect_pin $inst SE [[$twin findITerm SE] getNet]
  lappend flops [list $name $neighbour]
}
step_done "cones copied"

# Optional fault for the check's bad case
if {[info exists ::env(ERROR_LOG_FAULT)] && $::env(ERROR_LOG_FAULT) ne ""} {
  source $::env(ERROR_LOG_FAULT)
}

# Dead gates
# A cell goes when none of its outputs has a load left, and its input nets are looked at
# again, until nothing changes. Registers and macros are never removed.
set removed_cells {}
set removed_nets {}
set queue $old_d_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver {}
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  if {$driver eq {}} {
    lappend removed_nets [$net getName]
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} {
    continue
  }
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { set busy 1 }
      }
    }
  }
  if {$busy} {
    continue
  }
  lappend removed_cells [list [$driver getName] [$master getName]]
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    $iterm disconnect
    dict set changed_nets [$pin_net getName] 1
    lappend queue $pin_net
  }
  odb::dbInst_destroy $driver
}
step_done "dead gates swept"

# The east merge's copy registers sit on exactly the D nets of e_rd_tag
set copies {}
foreach flop $flops {
  lassign $flop name neighbour
  if {[regexp {^u_east_merge\.data_err_tag\[(\d)\]} $name -> bit]} {
    set port_register [lindex [dict keys $cells "u_east_merge.e_rd_tag\\\[$bit\\\]*"] 0]
    set port_net [[[find_cell $port_register] findITerm D] getNet]
    if {[[[dict get $cells $name] findITerm D] getNet] ne $port_net} {
      utl::error FLW 704 "$name is not on the D net of $port_register ([$port_net getName])"
    }
    lappend copies [list $name $port_register [$port_net getName]]
  }
}

# The neighbour's clock pin must reach the clk port through buffers and inverters alone
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq {} ? "nothing" : [$driver getName]}]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

set port_registers [llength [dict keys $cells "u_east_merge.e_rd_tag\\\[*"]]
if {[llength $copies] != $port_registers} {
  utl::error FLW 707 "[llength $copies] copies of e_rd_tag found for $port_registers e_rd_tag registers"
}

foreach flop $flops {
  lassign $flop name neighbour
  set source [clock_source [find_cell $neighbour]]
  if {$source ne "clk"} {
    utl::error FLW 705 "neighbour $neighbour of $name is clocked through $source, not from the clk port alone"
  }
}

write_db $::env(ERROR_LOG_OUTPUT)
set netlist [file rootname $::env(ERROR_LOG_OUTPUT)].v
write_verilog $netlist
step_done "database and netlist written"

# Report
set report [open $::env(ERROR_LOG_REPORT) w]
puts $report "Changed registers: [llength $error_log_registers]"
puts $report [format "%-44s %-8s %6s %6s" register state cone copied]
foreach register $error_log_registers {
  lassign $register name state d_token qn_token neighbour cone copied
  puts $report [format "%-44s %-8s %6d %6d" $name $state $cone $copied]
}

set by_master {}
foreach cell $added_cells {
  dict incr by_master [lindex $cell 1]
}
puts $report "\nCells added: [llength $added_cells]"
foreach master [lsort [dict keys $by_master]] {
  puts $report [format "  %-28s %4d" $master [dict get $by_master $master]]
}
puts $report "\nCells removed: [llength $removed_cells]"
foreach cell $removed_cells {
  puts $report "  [join $cell { }]"
}
puts $report "\nNets created: [llength $created_nets]"
foreach name [lsort $created_nets] {
  puts $report "  $name"
}
puts $report "\nNets removed: [llength $removed_nets]"
foreach name [lsort $removed_nets] {
  puts $report "  $name"
}
set kept_changes [lsort [lmap name [dict keys $changed_nets] {
  expr {$name in $created_nets || $name in $removed_nets ? [continue] : $name}
}]]
puts $report "\nExisting nets whose pins changed: [llength $kept_changes]"
foreach name $kept_changes {
  puts $report "  $name"
}
puts $report "\nNew cells, placed at the mean of their loads' anchors and not legalized"
foreach cell $added_cells {
  lassign $cell name master anchor
  set loads [lmap entry $error_log_cells {expr {[lindex $entry 0] eq $name ? [lindex $entry 2] : [continue]}}]
  puts $report [format "  %-44s %-22s %s %s" $name $master $anchor [join [concat {*}$loads] { }]]
}
puts $report "\nCopy registers on the D nets of e_rd_tag"
foreach copy $copies {
  puts $report [format "  %-40s %-40s %s" {*}$copy]
}
puts $report "\nNew flops, their clock leaf and chain neighbour (CLK and SI open)"
foreach flop $flops {
  lassign $flop name neighbour
  set twin [find_cell $neighbour]
  puts $report [format "  %-40s %-40s clock %s chain SI %s" $name $neighbour \
    [[[$twin findITerm CLK] getNet] getName] [[[$twin findITerm SI] getNet] getName]]
}
close $report
utl::info FLW 706 "[llength $error_log_registers] registers, [llength $added_cells] cells added,\
 [llength $removed_cells] removed, [llength $created_nets] nets created, [llength $removed_nets] removed,\
 [llength $kept_changes] changed"

# Check against the patched netlist
set names [lmap register $error_log_registers {lindex $register 0}]
exec python3 [file dirname [info script]]/error_log_cones.py check --liberty {*}$::env(SLOW_LIB_FILES) \
  --work $work_dir/check --patched $::env(ERROR_LOG_PATCHED) --database $netlist \
  --register {*}$names --aliases $work_dir/aliases.json --report [file rootname $::env(ERROR_LOG_REPORT)]_check.rpt >@ stdout 2>@ stderr
step_done "cones checked"
