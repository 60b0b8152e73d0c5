# Error log ECO, physical half: new cells placed, clocked, stitched and routed on release 1.1's top

set script [file normalize [info script]]
set step_start [clock seconds]
set state_dir $::env(OBJECTS_DIR)/error_log
set current_db $state_dir/current.odb
set changed_file $state_dir/changed.txt
set release_file $state_dir/release.txt
set released_file $state_dir/released.txt
set notes_file $state_dir/notes.txt
set times_file $state_dir/times.txt
set violations_file $state_dir/violations.txt
set drc_report $::env(REPORTS_DIR)/6_error_log_drc.rpt

proc write_list {file items} {
  set channel [open $file w]
  puts $channel $items
  close $channel
}

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set items [string trim [read $channel]]
  close $channel
  return $items
}

proc append_line {file line} {
  set channel [open $file a]
  puts $channel $line
  close $channel
}

proc step_done {label} {
  set now [clock seconds]
  append_line $::times_file [list $label [expr {$now - $::step_start}]]
  utl::info FLW 720 "$label: [expr {$now - $::step_start}] s"
  set ::step_start $now
}

# Sessions
# The router keeps its own copy of the design from one run to the next in a session, and a
# net that was held in one run and is routed in the next stops it (DRT-0218). This script
# therefore starts itself: once to place and stitch, once for each route, once for each
# antenna check, and once to fill and write the result. The sessions hand on the database
# and the lists of changed nets in the objects folder.
if {![info exists ::env(ERROR_LOG_STEP)]} {
  set openroad [info nameofexecutable]
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  file delete -force $state_dir
  file mkdir $state_dir
  proc run_step {step} {
    set ::env(ERROR_LOG_STEP) $step
    exec $::openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::script >@ stdout 2>@ stderr
  }

  run_step place
  for {set round 0} {1} {incr round} {
    run_step route
    if {![llength [read_list $release_file]] || $round >= $::env(ERROR_LOG_RELEASE_ROUNDS)} break
  }
  for {set round 1} {$round <= $::env(ERROR_LOG_CHECK_ROUNDS)} {incr round} {
    run_step check
    if {![llength [read_list $release_file]]} break
    run_step route
  }
  for {set round 1} {1} {incr round} {
    set ::env(ERROR_LOG_REPAIR) [expr {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)}]
    run_step antennas
    if {![llength [read_list $release_file]]} break
    run_step route
  }
  run_step finish
  exit
}
set step $::env(ERROR_LOG_STEP)

source $::env(SCRIPTS_DIR)/load.tcl
if {$step in {place finish}} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
if {$step eq "place"} {
  read_db $::env(ERROR_LOG_INPUT)
} else {
  read_db $current_db
}
if {$step in {place finish}} {
  read_sdc $::env(ERROR_LOG_SDC)
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ERROR_LOG_PREFIX)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register by its RTL name, with or without the suffix that synthesis adds
proc register_named {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  foreach inst [$::block getInsts] {
    set candidate [$inst getName]
    if {$candidate eq $escaped || [string first "$escaped\$" $candidate] == 0} {
      return $inst
    }
  }
  utl::error FLW 721 "no register $name in the database"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Pins of every signal net, by cell and pin name
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Wire encoding of every routed signal net
proc net_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set entries {}
    set count [$wire count]
    for {set i 0} {$i < $count} {incr i} {
      lappend entries [$wire getOpcode $i] [$wire getData $i]
    }
    dict set wires [$net getName] $entries
  }
  return $wires
}

source [file join [file dirname $script] held_route.tcl]

# Cells, net pins and wires of release 1.1's top
proc read_start {file_name} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $file_name
  set base_block [[$base_db getChip] getBlock]
  set cells {}
  foreach inst [$base_block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set result [list $cells [net_pins $base_block] [net_wires $base_block]]
  odb::dbDatabase_destroy $base_db
  return $result
}

# Detailed route, with the flow's settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -verbose 1
set route_args [concat [list -output_drc $drc_report] $route_args]

# Route session
# Nets that the last route named in its violations, or at a pin without access, join the
# changed ones, lose their wires and get new guides from the incremental router. Their old
# guides no longer reach their pins for the router (DRT-0218).
if {$step eq "route"} {
  set changed {}
  foreach name [read_list $changed_file] {
    dict set changed $name 1
  }
  set release [read_list $release_file]

  # A later route takes the released nets and the changed ones that the last route named,
  # and holds the other changed nets with their new wires.
  set route_set $changed
  if {[llength $release] && [file exists $drc_report]} {
    set route_set {}
    foreach name $release {
      dict set route_set $name 1
    }
    set file [open $drc_report]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
      if {[dict exists $changed $name]} {
        dict set route_set $name 1
      }
    }
    close $file
  }
  if {[llength $release]} {
    read_database_guides
    global_route -start_incremental
    foreach name $release {
      set net [$block findNet $name]
      dict set changed $name 1
      append_line $released_file [list $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
      touch $net
    }
    global_route -end_incremental
    add_local_guides $release
  }
  set result [route_changed $route_set]
  write_list $violations_file [expr {[string is integer -strict $result] ? $result : "pins without access"}]
  write_db $current_db
  write_list $changed_file [dict keys $changed]

  set names $result
  if {[string is integer -strict $result]} {
    set names {}
    if {$result > 0} {
      set file [open $drc_report]
      foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
        lappend names $name
      }
      close $file
    }
  }
  set next {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} continue
    lappend next $name
  }
  write_list $release_file $next
  utl::info FLW 736 "route: [llength $release] nets released before it, $result, [llength $next] nets to release"
  append_line $notes_file "route: [llength $release] held nets released before it, [dict size $route_set] nets routed, result $result"
  step_done "detailed route"
  exit
}

# Rule check session
# The router checks neither corner spacing nor end-of-line rules against held wiring (run
# eco-5: 141 corner spacing markers at sign-off and none in the router's count). Its rule
# check runs with every net in place, on 50 um tiles around the changed wires, and every net
# of a marker that touches a changed net is routed again. A 20 um tile took 12 to 19 s, and a
# box over the whole die ran out of memory (run bank-eco-3), so the tiles stay small.
if {$step eq "check"} {
  set changed {}
  foreach name [read_list $changed_file] {
    dict set changed $name 1
  }
  set tile [expr {50 * $dbu}]
  set tiles {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        for {set x [expr {max(0, [$shape xMin] - $dbu) / $tile}]} {$x <= ([$shape xMax] + $dbu) / $tile} {incr x} {
          for {set y [expr {max(0, [$shape yMin] - $dbu) / $tile}]} {$y <= ([$shape yMax] + $dbu) / $tile} {incr y} {
            dict set tiles $x,$y 1
          }
        }
      }
    }
  }

  set markers {}
  set index 0
  foreach key [lsort [dict keys $tiles]] {
    lassign [split $key ,] x y
    set report $state_dir/check_$index.rpt
    drt::check_drc -box [list [expr {$x * $tile - $dbu}] [expr {$y * $tile - $dbu}] \
      [expr {($x + 1) * $tile + $dbu}] [expr {($y + 1) * $tile + $dbu}]] \
      -output_file $report -marker_name error_log_check_$index
    set file [open $report]
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $file]] {
      dict set markers $marker 1
    }
    close $file
    incr index
  }

  set count 0
  set release {}
  foreach marker [dict keys $markers] {
    set names [lmap source [regexp -all -inline {net:\S+} $marker] {string range $source 4 end}]
    set touches 0
    foreach name $names {
      if {[dict exists $changed $name]} {
        set touches 1
      }
    }
    if {!$touches} continue
    incr count
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        lappend release $name
      }
    }
  }
  write_list $release_file [lsort -unique $release]
  write_list $violations_file $count
  append_line $notes_file "check: [dict size $tiles] tiles, $count markers on changed nets of\
    [dict size $markers], [llength [lsort -unique $release]] nets to route again"
  utl::info FLW 738 "rule check: $count markers on changed nets in [dict size $tiles] tiles"
  step_done "rule check"
  exit
}

# Antenna session
# Long rerouted nets can break the rule again. The nets that a repair changes are routed
# again and checked anew.
if {$step eq "antennas"} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_error_log_antennas.log]
  set repaired {}
  if {$violations && $::env(ERROR_LOG_REPAIR)} {
    set pins_before [net_pins $block]
    repair_antennas
    dict for {name pins} [net_pins $block] {
      if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend repaired $name
      }
    }
    write_db $current_db
  }
  write_list $release_file $repaired
  append_line $notes_file "antennas: $violations nets over the rule, [llength $repaired] nets repaired"
  step_done "antenna check"
  exit
}

# Final session: fill, supplies and the report
if {$step eq "finish"} {
  if {![design_is_routed]} {
    utl::error FLW 733 "the ECO left nets unrouted"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(ERROR_LOG_OUTPUT_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ERROR_LOG_OUTPUT_DIR)/6_1_fill.sdc
  step_done "fill and database written"

  lassign [read_start $::env(ERROR_LOG_BASE_DB)] base_cells base_pins base_wires
  set final_wires [net_wires $block]
  set rerouted {}
  foreach name [lsort -unique [concat [dict keys $base_wires] [dict keys $final_wires]]] {
    set before [expr {[dict exists $base_wires $name] ? [dict get $base_wires $name] : ""}]
    set after [expr {[dict exists $final_wires $name] ? [dict get $final_wires $name] : ""}]
    if {$before ne $after} {
      lappend rerouted $name
    }
  }
  set removed_cells {}
  foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed_cells [list $name [lindex [dict get $base_cells $name] 0]]
    }
  }
  set added {}
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $base_cells $name]} {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict incr added $master
      }
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lassign [dict get $base_cells $name] base_master base_x base_y
    if {$base_master ne $master} {
      lappend resized "$name $base_master $master"
    } elseif {[list $base_x $base_y] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  set report [open $::env(ERROR_LOG_ROUTE_REPORT) w]
  puts $report "Cells added, fill aside: [tcl::mathop::+ 0 {*}[dict values $added]]"
  dict for {master count} $added {
    puts $report [format "  %-28s %5d" $master $count]
  }
  puts $report "Cells removed, fill aside: [llength [lsearch -all -inline -not -regexp $removed_cells {FILLER|DECAP}]]"
  foreach cell $removed_cells {
    if {![regexp {FILLER|DECAP} [lindex $cell 1]]} {
      puts $report "  [join $cell { }]"
    }
  }
  puts $report "Start cells resized: [llength $resized]"
  foreach line $resized {
    puts $report "  $line"
  }
  puts $report "Start cells moved: [llength $moved]"
  foreach name $moved {
    puts $report "  $name"
  }
  set notes [open $notes_file]
  puts -nonewline $report [read $notes]
  close $notes
  set released [read_list $released_file]
  puts $report "Held nets released to the router: [llength $released]"
  foreach name $released {
    puts $report "  $name"
  }
  puts $report "Nets whose wires changed: [llength $rerouted]"
  foreach name $rerouted {
    puts $report "  $name"
  }
  puts $report "\nRouter violations after the last route: [read_list $violations_file] ($drc_report)"
  set antenna_nets [check_antennas]
  puts $report "Nets over the antenna rule: $antenna_nets"
  step_done "report"
  puts $report "\nRun time"
  set total 0
  foreach entry [split [string trim [read_list $times_file]] \n] {
    puts $report [format "  %-40s %6d s" {*}$entry]
    incr total [lindex $entry 1]
  }
  puts $report [format "  %-40s %6d s" total $total]
  close $report
  utl::info FLW 734 "error log route: [tcl::mathop::+ 0 {*}[dict values $added]] cells added,\
    [llength $rerouted] nets with new wires, $antenna_nets antenna nets, $total s"
  exit
}

# Placement session

# Start database
# Release 1.1's routed top is read beside the current database, so that every cell and net
# can be compared with its start.
set start [read_start $::env(ERROR_LOG_BASE_DB)]
lassign $start base_cells base_pins
step_done "start database read"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
utl::info FLW 722 "[llength $new_cells] cells added by the logical half"

# Cone gates in SLVT
# Synthesis maps to RVT, where the base's repair and threshold-voltage swap had made the
# CSR's read path SLVT. In run eco-3 the copied read multiplexer missed setup by 8.6 ps in
# RVT. The flavors share one footprint.
set swapped 0
foreach inst $new_cells {
  set master [[$inst getMaster] getName]
  if {[is_register $inst] || [string match TIE* $master] || ![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> cell]} continue
  set fast_master [$db findMaster ${cell}_ASAP7_75t_SL]
  if {$fast_master ne "NULL"} {
    $inst swapMaster $fast_master
    incr swapped
  }
}
utl::info FLW 739 "$swapped cone gates swapped to SLVT"

# Incremental global route
# The logical half changed its nets in another session, so each of them is touched here.
read_database_guides
global_route -start_incremental
set touched 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq $pins} continue
  touch [$block findNet $name]
  incr touched
}
utl::info FLW 723 "$touched nets changed by the logical half"

# Route of the error event
# A long new net follows a named path of the base: from the start register's output to the
# end register's input. The path is found backwards from the end register through gates,
# and its buffers are its repeaters.
lassign $::env(ERROR_LOG_ROUTE_PATH) path_start_name path_end_name
set path_start [register_named $path_start_name]
set path_end [register_named $path_end_name]
set path_cells {}
set search [list [list [[$path_end findITerm D] getNet] {}]]
set visited {}
while {[llength $search] && ![llength $path_cells]} {
  set search [lassign $search entry]
  lassign $entry net cells
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {$inst eq $path_start} {
    set path_cells $cells
    break
  }
  if {[dict exists $visited [$inst getName]] || [is_register $inst] || [[$inst getMaster] isBlock]
      || [llength $cells] > 64} continue
  dict set visited [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend search [list [$iterm getNet] [linsert $cells 0 $inst]]
    }
  }
}
if {![llength $path_cells]} {
  utl::error FLW 724 "no path from $path_start_name to $path_end_name"
}
set repeaters {}
set lines {}
foreach inst $path_cells {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    lappend repeaters $inst
  } elseif {[string match INV* $master]} {
    utl::error FLW 725 "the path from $path_start_name holds inverter [$inst getName]; only buffers are followed"
  }
}
utl::info FLW 726 "path $path_start_name to $path_end_name: [llength $path_cells] cells, [llength $repeaters] repeaters"

# Long new nets
# A new net follows the path when its driver lies near the start register and a load near
# the end register. Each repeater of the path gets a twin of its master beside it, in order.
set near [expr {$::env(ERROR_LOG_NEAR) * $dbu}]
set start_place [center $path_start]
set end_place [center $path_end]
set followed {}
set chain_taps {}
set target {}
foreach inst $new_cells {
  dict set target [$inst getName] [$inst getLocation]
}
foreach net [$block getNets] {
  if {[dict exists $base_pins [$net getName]] || [$net isSpecial]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [distance [center [$driver getInst]] $start_place] > $near} continue
  set far_loads {}
  foreach load [loads_of $net] {
    if {[distance [center [$load getInst]] $end_place] <= $near} {
      lappend far_loads $load
    }
  }
  if {![llength $far_loads]} continue
  set number [llength $followed]

  # A new flop that starts such a net gets a stronger, faster master than its neighbour's
  # SDFHx1. The event's own path has about 30 ps to spare at SS, and in run eco-1 an extra
  # 9 fF on a copy's QN cost it 60 ps.
  set driver_inst [$driver getInst]
  if {[lsearch -exact $new_cells $driver_inst] >= 0 && [is_register $driver_inst]} {
    $driver_inst swapMaster [$db findMaster $::env(ERROR_LOG_FOLLOW_FLOP)]
  }
  set input $net
  foreach load $far_loads {
    $load disconnect
  }
  set index 0
  foreach repeater $repeaters {
    set inst [odb::dbInst_create $block [$repeater getMaster] ${prefix}follow_${number}_$index]
    $inst setLocation {*}[$repeater getLocation]
    $inst setPlacementStatus PLACED
    dict set target [$inst getName] [$repeater getLocation]
    lappend new_cells $inst
    [signal_pin $inst input] connect $input
    set input [odb::dbNet_create $block ${prefix}follow_${number}_${index}_net]
    [signal_pin $inst output] connect $input
    if {$index == 0} {
      dict set chain_taps [$net getName] $input
    }
    incr index
  }
  foreach load $far_loads {
    $load connect $input
  }
  lappend followed [list [$net getName] [[$driver getInst] getName] [llength $far_loads]]
}
utl::info FLW 727 "[llength $followed] new nets follow the path, [expr {[llength $followed] * [llength $repeaters]}] repeaters added"
step_done "repeaters along the event path"

# Neighbours of the new flops
# Each prefix names the register that the new flops under it sit beside.
set neighbour_of {}
set new_flops {}
foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set neighbour ""
  foreach pair $::env(ERROR_LOG_NEIGHBOURS) {
    lassign [split $pair =] flop_prefix register
    if {[string first $flop_prefix $name] == 0} {
      set neighbour [register_named $register]
      break
    }
  }
  if {$neighbour eq ""} {
    utl::error FLW 728 "new flop $name matches no prefix of ERROR_LOG_NEIGHBOURS"
  }
  dict set neighbour_of [$inst getName] $neighbour
  dict set target [$inst getName] [$neighbour getLocation]
  lappend new_flops $inst
}

# Clock and scan enable
# A new flop takes the net on its neighbour's clock pin, an ungated clk leaf, and its
# neighbour's scan enable net.
foreach flop $new_flops {
  set neighbour [dict get $neighbour_of [$flop getName]]
  foreach pin {CLK SE} {
    set iterm [$flop findITerm $pin]
    set net [[$neighbour findITerm $pin] getNet]
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}

# Placement
# Fill goes only around the targets. Every start cell is locked, so that detailed placement
# moves the new cells alone into free sites near their targets.
lassign $::env(ERROR_LOG_DISPLACEMENT) displacement_x displacement_y
set window_x [expr {int($displacement_x * $dbu)}]
set window_y [expr {int($displacement_y * $dbu)}]
set bin [expr {10 * $dbu}]
set fill_bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend fill_bins [expr {$x / $bin}],[expr {$y / $bin}] $inst
}
set fill_removed 0
dict for {name place} $target {
  lassign $place x y
  for {set bin_x [expr {($x - $window_x) / $bin - 1}]} {$bin_x <= ($x + $window_x) / $bin + 1} {incr bin_x} {
    for {set bin_y [expr {($y - $window_y) / $bin - 1}]} {$bin_y <= ($y + $window_y) / $bin + 1} {incr bin_y} {
      if {![dict exists $fill_bins $bin_x,$bin_y]} continue
      set kept {}
      foreach fill [dict get $fill_bins $bin_x,$bin_y] {
        lassign [$fill getLocation] fill_x fill_y
        if {abs($fill_x - $x) <= $window_x && abs($fill_y - $y) <= $window_y} {
          odb::dbInst_destroy $fill
          incr fill_removed
        } else {
          lappend kept $fill
        }
      }
      dict set fill_bins $bin_x,$bin_y $kept
    }
  }
}
utl::info FLW 729 "$fill_removed fill cells removed around [dict size $target] targets"

foreach inst $new_cells {
  $inst setLocation {*}[dict get $target [$inst getName]]
  $inst setPlacementStatus PLACED
}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $target [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
# Each new cell keeps a free site on either side. Its neighbours' wiring is held during the
# route, and in run eco-1 the router could not reach the pins of new cells packed into the
# CSR block.
foreach inst $new_cells {
  dpl::set_padding_inst $inst $::env(ERROR_LOG_CELL_PADDING) $::env(ERROR_LOG_CELL_PADDING)
}
detailed_placement -max_displacement [list $displacement_x $displacement_y]
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
step_done "placement"

# Scan chains
# The new flops of one neighbour join its chain in one piece, after it. The link that is
# broken is the first net behind the neighbour's output from which the chain's buffers carry
# nothing but the chain, so that no functional net and no port register's output changes.
# Without one it is the net on the next flop's scan input. SDFH has only QN, so the chain inverts at each
# flop, as in the base; the chains' flop counts are reported.
source $::env(ERROR_LOG_SCAN_ORDER)
proc chain_flops {} {
  set chains {}
  foreach index $::env(ERROR_LOG_CHAINS) {
    dict set chains $index [scan_order::walk [$::block findNet scan_chain_${index}_in] \
      [$::block findInst scan_out_${index}_buffer]]
  }
  return $chains
}
set chains_before [chain_flops]

set groups {}
foreach flop $new_flops {
  dict lappend groups [[dict get $neighbour_of [$flop getName]] getName] $flop
}
set links {}
dict for {neighbour_name flops} $groups {
  set neighbour [$block findInst $neighbour_name]

  # The chain's way from the neighbour to the next scan input
  set way {}
  set net [[$neighbour findITerm QN] getNet]
  set link_load ""
  for {set hop 0} {$hop < 40 && $link_load eq ""} {incr hop} {
    set next ""
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set link_load $iterm
        break
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          && [scan_order::next_load [[$inst findITerm Y] getNet] ""] ne ""} {
        set next $iterm
      }
    }
    lappend way [list $net [expr {$link_load ne "" ? $link_load : $next}]]
    if {$link_load eq ""} {
      if {$next eq ""} {
        utl::error FLW 730 "no scan link leaves $neighbour_name"
      }
      set net [[[$next getInst] findITerm Y] getNet]
    }
  }
  set broken [lindex $way end]
  foreach step [lreverse $way] {
    lassign $step net load
    if {[llength [loads_of $net]] != 1 || [llength [$net getBTerms]]} break
    set broken $step
  }
  lassign $broken link_net link_load

  # New flops in order of distance, nearest to the link's driver first
  set place [center [[driver_of $link_net] getInst]]
  set ordered {}
  set left $flops
  while {[llength $left]} {
    set best [lindex $left 0]
    foreach flop $left {
      if {[distance [center $flop] $place] < [distance [center $best] $place]} {
        set best $flop
      }
    }
    lappend ordered $best
    set place [center $best]
    set left [lsearch -all -inline -not -exact $left $best]
  }

  $link_load disconnect
  set net $link_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    # A copy that follows the event's path hands the chain on behind its first repeater, so
    # that its QN drives that repeater alone, as the event's register does (run eco-1).
    if {$net ne "NULL" && [dict exists $chain_taps [$net getName]]} {
      set net [dict get $chain_taps [$net getName]]
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}scan_[string map {\\[ _ \\] _ . _ $ _} [$flop getName]]]
      [$flop findITerm QN] connect $net
    }
  }
  $link_load connect $net
  lappend links [list $neighbour_name [$link_net getName] [[$link_load getInst] getName]/[[$link_load getMTerm] getName] \
    [llength $ordered]]
}
set chains_after [chain_flops]
set chain_lines {}
dict for {index flops} $chains_after {
  set before [llength [dict get $chains_before $index]]
  lappend chain_lines [format "chain %s: %d flops before, %d after" $index $before [llength $flops]]
}
set stitched 0
foreach flop $new_flops {
  dict for {index flops} $chains_after {
    if {$flop in $flops} {
      incr stitched
    }
  }
}
if {$stitched != [llength $new_flops]} {
  utl::error FLW 731 "$stitched of [llength $new_flops] new flops are in a scan chain"
}
step_done "clock, scan enable and scan chains"

# Wires of changed nets
# A net whose pins differ from the start loses its wire: new nets, broken chain links,
# clock leaves, and the reset and scan enable nets that gained loads.
set changed_nets {}
dict for {name pins} [net_pins $block] {
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq $pins} continue
  lappend changed_nets $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Held wiring over new cells
# A new cell can land under wiring that keeps its route. Flops carry M2 and V1 obstructions
# and every cell has M1 pins, and the router never checks held wiring against cells, so each
# such net loses its wire and is routed again (run eco-5: 22 shorts at sign-off's lvs).
set bin [expr {10 * $dbu}]
set cell_bins {}
foreach inst $new_cells {
  set master [$inst getMaster]
  set layers {}
  foreach shape [$master getObstructions] {
    if {[$shape getTechLayer] ne "NULL"} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set box [$inst getBBox]
  foreach layer [lsort -unique $layers] {
    for {set bin_x [expr {[$box xMin] / $bin}]} {$bin_x <= [$box xMax] / $bin} {incr bin_x} {
      for {set bin_y [expr {[$box yMin] / $bin}]} {$bin_y <= [$box yMax] / $bin} {incr bin_y} {
        dict lappend cell_bins $layer,$bin_x,$bin_y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc covers_new_cell {layer x0 y0 x1 y1} {
  for {set bin_x [expr {$x0 / $::bin}]} {$bin_x <= $x1 / $::bin} {incr bin_x} {
    for {set bin_y [expr {$y0 / $::bin}]} {$bin_y <= $y1 / $::bin} {incr bin_y} {
      if {![dict exists $::cell_bins $layer,$bin_x,$bin_y]} continue
      foreach box [dict get $::cell_bins $layer,$bin_x,$bin_y] {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}
set changed_set {}
foreach name $changed_nets {
  dict set changed_set $name 1
}
set covering {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed_set [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set hit 0
  $path_iterator begin $wire
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {!$hit && [$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {[covers_new_cell $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    lappend covering [$net getName]
    lappend changed_nets [$net getName]
    odb::dbWire_destroy $wire
    touch $net
  }
}
utl::info FLW 746 "[llength $covering] held nets cross new cells and are routed again"
utl::info FLW 732 "[llength $changed_nets] nets are routed again"
global_route -end_incremental
add_local_guides $changed_nets
step_done "global route"

write_db $current_db
write_list $changed_file $changed_nets
write_list $release_file {}

# Notes for the report
append_line $notes_file "Fill cells removed around the change: $fill_removed"
append_line $notes_file "\nPath followed: $path_start_name to $path_end_name, [llength $repeaters] repeaters"
append_line $notes_file [format "  %-24s %-22s %9s %9s" repeater master x y]
foreach inst $repeaters {
  lassign [$inst getLocation] x y
  append_line $notes_file [format "  %-24s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
append_line $notes_file "New nets that follow it: [llength $followed]"
foreach line $followed {
  append_line $notes_file "  [lindex $line 0] from [lindex $line 1], [lindex $line 2] loads"
}
append_line $notes_file "\nNew flops, neighbour, clock net and place"
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  append_line $notes_file [format "  %-40s %-40s %-16s %9.3f %9.3f" [$flop getName] \
    [[dict get $neighbour_of [$flop getName]] getName] [[[$flop findITerm CLK] getNet] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
append_line $notes_file "Broken scan links (neighbour, net, former load, flops inserted)"
foreach link $links {
  append_line $notes_file "  [join $link { }]"
}
foreach line $chain_lines {
  append_line $notes_file "  $line"
}
append_line $notes_file "\nNets whose wiring crosses a new cell: [llength $covering]"
foreach name $covering {
  append_line $notes_file "  $name"
}
append_line $notes_file "\nNets whose pins changed or whose wiring crosses a new cell: [llength $changed_nets]"
foreach name $changed_nets {
  append_line $notes_file "  $name"
}
