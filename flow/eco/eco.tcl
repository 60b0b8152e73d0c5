# ECO round on a routed database: slew, load, setup and hold repair, and a route of the changed nets

set script [file normalize [info script]]
set state_dir $::env(OBJECTS_DIR)/eco_round
set current_db $state_dir/current.odb
set changed_file $state_dir/changed.txt
set release_file $state_dir/release.txt
set repair_file $state_dir/repair.txt
set notes_file $state_dir/notes.txt
set check_file $state_dir/check.txt
set times_file $state_dir/times.txt
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt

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

# Sessions
# The router keeps its own copy of the design from one run to the next in a session, and a
# net that was held in one run and is routed in the next stops it (DRT-0218). The round
# therefore starts this script again: once to repair, once for each route, rule check and
# antenna check, and once to fill and write the result. The sessions hand on the database and the
# lists of changed nets in the objects folder.
if {![info exists ::env(ECO_STEP)]} {
  set openroad [info nameofexecutable]
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  file delete -force $state_dir
  file mkdir $state_dir
  proc run_step {step} {
    set ::env(ECO_STEP) $step
    set start [clock seconds]
    exec $::openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::script >@ stdout 2>@ stderr
    append_line $::times_file [list $step [expr {[clock seconds] - $start}]]
  }

  # Routes, each followed by more routes while the router names held nets, then checks
  proc route_and_check {} {
    for {set round 0} {1} {incr round} {
      run_step route
      if {![llength [read_list $::release_file]] || $round >= $::env(ECO_RELEASE_ROUNDS)} break
    }
    for {set round 0} {1} {incr round} {
      run_step check
      if {![read_list $::check_file] || $round >= $::env(ECO_RELEASE_ROUNDS)} break
      run_step route
    }
  }

  run_step repair
  if {[llength [read_list $changed_file]]} {
    route_and_check
    set antenna_repairs $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
    if {$::env(SKIP_ANTENNA_REPAIR_POST_DRT) || $antenna_repairs eq ""} {
      set antenna_repairs 0
    }
    for {set round 1} {1} {incr round} {
      set ::env(ECO_ANTENNA_REPAIR) [expr {$round <= $antenna_repairs}]
      run_step antennas
      if {![llength [read_list $release_file]]} break
      route_and_check
    }
  }
  run_step finish
  exit
}
set step $::env(ECO_STEP)
set step_start [clock seconds]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE_DIR)
if {$step eq "repair"} {
  read_db {*}[hier_options] $source_dir/6_final.odb
} else {
  read_db $current_db
}
set block [ord::get_db_block]
source [file join [file dirname $script] held_route.tcl]

# Constraints
# The source is the base variant. Each corner reads the same SPEF, since the flow extracts
# one.
if {$step in {repair finish}} {
  read_sdc $source_dir/6_final.sdc
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst setup and hold slack at each corner, in ps
proc slack_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
      dict set figures $scene $check [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  return $figures
}

# Pins of each signal net, with their cells' masters and locations
proc net_pins {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Nets named in the router's marker report
proc report_nets {file_name} {
  if {![file exists $file_name]} {
    return {}
  }
  set file [open $file_name]
  set names {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} [read $file]] {
    lappend names $name
  }
  close $file
  return [lsort -unique $names]
}

# Guides of every net
# The incremental router rewrites the guides of every net, once when it reads them and again
# at its end, so a round keeps them and puts them back on each net that it does not route.
proc saved_guides {block} {
  set saved {}
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

proc restore_guides {block saved routed} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name]} continue
    $net clearGuides
    if {![dict exists $saved $name]} continue
    foreach guide [dict get $saved $name] {
      lassign $guide layer via_layer box congested connected jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $connected
      $restored setIsJumper $jumper
    }
  }
}

# Repair session
if {$step eq "repair"} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $source_dir/6_final.spef
  }

  # Cells by name, with master and location, without fill
  proc placed_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
  }

  # Clock network
  # Repair times the clock but never buffers or sizes the tree. We set the clock nets
  # dont_touch as well, and clear that again before the database is written. Their cells
  # stay free, since a dont_touch cell's pins take no buffer (RSZ-3006, ODB-0370 at a clock
  # gate's enable).
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set_dont_touch [get_nets [$net getName]]
    lappend clock_nets $net
  }
  utl::info FLW 750 "[llength $clock_nets] clock nets are dont_touch"

  # Repair
  # Nets that repair changes have no parasitics until they are routed, so they are timed
  # with wire load models (EST-0027) while the rest keep the SPEF. The incremental global
  # router starts from the database's own guides.
  set figures_before [slack_figures]
  set cells_before [placed_cells $block]
  set pins_before [net_pins $block]
  set guides_before [saved_guides $block]
  read_database_guides
  global_route -start_incremental
  set repairs {design setup hold}
  if {[info exists ::env(ECO_REPAIRS)]} {
    set repairs $::env(ECO_REPAIRS)
  }
  if {"design" in $repairs} {
    repair_design_helper
  }
  foreach check {setup hold} {
    if {$check in $repairs} {
      repair_timing_helper -$check
    }
  }
  set figures_repaired [slack_figures]

  # Cells added, resized and removed by repair
  set cells_repaired [placed_cells $block]
  set added 0
  set resized 0
  dict for {name cell} $cells_repaired {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_repaired $name]} {
      incr removed
    }
  }
  set cells_changed [expr {$added + $resized + $removed}]

  # Legalization of new and resized cells
  # Fill stays in place until repair has changed a cell, so that a round with nothing to
  # repair writes the database that it read. Every other placed cell is locked, so that
  # detailed placement moves only the cells that repair added or resized.
  if {$cells_changed} {
    remove_fillers
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
      if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    # New cells stay within 20 um of where repair put them.
    detailed_placement -max_displacement {20 5}
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
  }

  # Cells moved by legalization
  set moved 0
  dict for {name cell} [placed_cells $block] {
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $cell 0]
        && [dict get $cells_before $name] ne $cell} {
      incr moved
    }
  }

  # Wires of changed nets
  # A net whose pins changed, or whose cells moved or were resized, loses its wire and its
  # guides and gets new guides from the incremental router.
  set changed_nets {}
  set changed {}
  set clocks_changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    dict set changed $name 1
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
    touch $net
    lappend changed_nets $name
    if {[$net getSigType] eq "CLOCK"} {
      incr clocks_changed
    }
  }
  utl::info FLW 751 "[llength $changed_nets] nets are routed again, $clocks_changed of them clock nets"
  global_route -end_incremental
  restore_guides $block $guides_before $changed
  add_local_guides $changed_nets

  foreach net $clock_nets {
    unset_dont_touch [get_nets [$net getName]]
  }
  write_db $current_db
  if {[llength $changed_nets]} {
    write_db $::env(OBJECTS_DIR)/6_eco_repaired.odb
  }
  write_list $changed_file $changed_nets
  write_list $release_file {}
  write_list $repair_file [dict create figures_before $figures_before figures_repaired $figures_repaired \
    added $added resized $resized moved $moved removed $removed cells_changed $cells_changed \
    rerouted [llength $changed_nets] clocks_rerouted $clocks_changed]
  exit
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
# The first route takes every changed net. A held net that a route names in its violations,
# or at a pin without access, is released: it joins the changed nets, loses its wire and
# guides, and the incremental router gives it new ones. The next route then takes the
# released nets and the changed nets that the last route named, and holds the other changed
# nets with their new wires.
if {$step eq "route"} {
  set changed {}
  foreach name [read_list $changed_file] {
    dict set changed $name 1
  }
  set release [read_list $release_file]
  set route_set $changed
  if {[llength $release]} {
    set route_set {}
    foreach name [concat $release [report_nets $drc_report]] {
      if {$name in $release || [dict exists $changed $name]} {
        dict set route_set $name 1
      }
    }
    set guides_before [saved_guides $block]
    read_database_guides
    global_route -start_incremental
    set released {}
    foreach name $release {
      set net [$block findNet $name]
      dict set changed $name 1
      dict set released $name 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
      touch $net
    }
    global_route -end_incremental
    restore_guides $block $guides_before $released
    add_local_guides $release
  }

  set result [route_changed $route_set $::env(ECO_ROUTE_PASSES)]
  write_db $current_db
  write_list $changed_file [dict keys $changed]

  set names $result
  if {[string is integer -strict $result]} {
    set names [report_nets $drc_report]
    if {!$result} {
      set names {}
    }
  }
  set next {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} continue
    lappend next $name
  }
  write_list $release_file $next
  if {![string is integer -strict $result]} {
    set result "pins without access on [llength $result] nets"
  }
  set line "route: [dict size $route_set] nets routed, [llength $release] released before it,\
    violations $result, [llength $next] held nets to release"
  utl::info FLW 752 $line
  append_line $notes_file $line
  exit
}

# Check session
# The router does not see corner spacing between a routed net and the special wiring of a
# held net (run bank-eco-3: 12 markers at sign-off, none in the router's count). The check
# runs the router's rule check with every net in place, on 20 um tiles around the routed
# wires. Over the whole die it took 20 GB and was stopped for lack of memory, and a tile
# takes about 3 GB. Each marker on a routed net counts, and the held nets that it names are
# released. Markers that touch no routed net are left alone: the routed bank has about 200
# of them, which sign-off, with its own preparation of the layout, does not report.
if {$step eq "check"} {
  set changed {}
  foreach name [read_list $changed_file] {
    dict set changed $name 1
  }

  # Tiles around the routed wires
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {20 * $dbu}]
  set tiles {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $path_iterator begin $wire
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
    set box [list [expr {$x * $tile - $dbu}] [expr {$y * $tile - $dbu}] \
      [expr {($x + 1) * $tile + $dbu}] [expr {($y + 1) * $tile + $dbu}]]
    set report $state_dir/check_$index.rpt
    drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
    set file [open $report]
    foreach marker [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} [read $file]] {
      dict set markers $marker 1
    }
    close $file
    incr index
  }

  set count 0
  set release {}
  set lines {}
  foreach marker [dict keys $markers] {
    set names {}
    set routed 0
    foreach source [regexp -all -inline {net:\S+} $marker] {
      set name [string range $source 4 end]
      lappend names $name
      if {[dict exists $changed $name]} {
        set routed 1
      }
    }
    if {!$routed} continue
    incr count
    lappend lines $marker
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} continue
      lappend release $name
    }
  }
  set release [lsort -unique $release]
  write_list $drc_report [join $lines \n]
  write_list $check_file $count
  write_list $release_file $release
  set line "check: [dict size $tiles] tiles, $count markers on routed nets of [dict size $markers],\
    [llength $release] held nets to release"
  utl::info FLW 755 $line
  append_line $notes_file $line
  exit
}

# Antenna session
# Long rerouted nets can break the rule again. The nets that a repair changes are routed
# again and checked anew.
if {$step eq "antennas"} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
  set repaired {}
  if {$violations && $::env(ECO_ANTENNA_REPAIR)} {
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
  exit
}

# Final session: fill, supplies and the report
if {![design_is_routed]} {
  utl::error FLW 753 "the ECO round left nets unrouted"
}
set repair [read_list $repair_file]
if {[dict get $repair cells_changed]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]

# Wires against the source
# Every net whose wire encoding differs from the routed source should be one that the round
# routed. Extraction reorders the wires in memory, so the comparison comes before it.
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
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $source_dir/6_final.odb
set source_wires [net_wires [[$source_db getChip] getBlock]]
odb::dbDatabase_destroy $source_db
set final_wires [net_wires $block]
set routed [read_list $changed_file]
set rewired 0
set outside {}
foreach name [lsort -unique [concat [dict keys $source_wires] [dict keys $final_wires]]] {
  set before [expr {[dict exists $source_wires $name] ? [dict get $source_wires $name] : ""}]
  set after [expr {[dict exists $final_wires $name] ? [dict get $final_wires $name] : ""}]
  if {$before eq $after} continue
  incr rewired
  if {$name ni $routed} {
    lappend outside $name
  }
}

# Slack on the extracted layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(OBJECTS_DIR)/6_eco.spef
}
set figures_after [slack_figures]

# Stage report
set lines {}
foreach scene [sta::scenes] {
  foreach check {setup hold} {
    lappend lines [format "%-5s %-5s worst slack %8.1f before, %8.1f after repair, %8.1f routed" $check $scene \
      [dict get $repair figures_before $scene $check] [dict get $repair figures_repaired $scene $check] \
      [dict get $figures_after $scene $check]]
  }
}
lappend lines "cells added [dict get $repair added] resized [dict get $repair resized]\
  moved [dict get $repair moved] removed [dict get $repair removed]"
lappend lines "nets routed again [dict get $repair rerouted], clock nets [dict get $repair clocks_rerouted],\
  [llength $routed] with released nets"
foreach line [split [read_list $notes_file] \n] {
  if {$line ne ""} {
    lappend lines $line
  }
}
lappend lines "nets whose wires differ from the source: $rewired, [llength $outside] of them not routed by the round"
foreach name $outside {
  lappend lines "  $name"
}
lappend lines "nets over the antenna rule: $antenna_nets"
set total [expr {[clock seconds] - $step_start}]
foreach entry [concat [split [read_list $times_file] \n] [list [list finish $total]]] {
  if {[llength $entry] != 2} continue
  lassign $entry name seconds
  lappend lines [format "run time %-8s %6d s" $name $seconds]
  if {$name ne "finish"} {
    incr total $seconds
  }
}
lappend lines [format "run time %-8s %6d s" total $total]
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
utl::info FLW 754 "ECO round: [dict get $repair added] cells added, [dict get $repair resized] resized,\
  $rewired nets with new wires, $antenna_nets antenna nets, $total s"
