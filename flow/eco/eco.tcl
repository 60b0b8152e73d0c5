# ECO round on a routed database: slew, load, setup and hold repair

set stage_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed database, its constraints and extracted parasitics
# The source is the base variant. Each corner reads the same SPEF, since the
# flow extracts one.
set source_dir $::env(ECO_SOURCE_DIR)
read_db {*}[hier_options] $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $source_dir/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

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

# Cells by name, with master and location, without fill
proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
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

# Clock network
# Repair times the clock but never buffers or sizes the tree. We set the
# clock nets dont_touch as well, and clear that again before the database is
# written. Their cells stay free, since a dont_touch cell's pins take no
# buffer (RSZ-3006, ODB-0370 at a clock gate's enable).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  set_dont_touch [get_nets [$net getName]]
  lappend clock_nets $net
}
utl::info FLW 70 "[llength $clock_nets] clock nets are dont_touch"

# Repair
# Nets that repair changes have no parasitics until they are routed, so they
# are timed with wire load models (EST-0027) while the rest keep the SPEF.
set figures_before [slack_figures]
set cells_before [placed_cells $block]
set pins_before [net_pins $block]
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
# Fill stays in place until repair has changed a cell, so that a round with
# nothing to repair writes the database that it read. Every other placed cell
# is locked, so that detailed placement moves only the cells that repair added
# or resized.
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
# A net whose pins changed or moved loses its wire and is routed again.
set pins_after [net_pins $block]
set rerouted 0
set clocks_rerouted 0
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks_rerouted
  }
}
utl::info FLW 71 "$rerouted nets are routed again, $clocks_rerouted of them clock nets"
global_route -end_incremental

# Repaired database before detailed route, to route again alone
if {$rerouted} {
  write_db $::env(OBJECTS_DIR)/6_eco_repaired.odb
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
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt] $route_args]
set route_passes 30
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  set route_passes $::env(DETAILED_ROUTE_END_ITERATION)
}

# The router rips up and routes again every regular net in each tile of a pass
# that covers the die, with or without a guide and in ripup modes 1, 3 and 4
# alike. On the bank one such pass takes 40 to 50 minutes on 4 threads however
# little changed, and the stock schedule makes three of them. We make one, then
# passes in mode 2, which visit only the tiles around the remaining violations.
proc route_passes {route_args passes} {
  detailed_route -single_step_dr {*}$route_args
  drt::step_dr 7 0 3 8 32 8 1.0 1 1
  set pass 1
  while {[drt::detailed_route_num_drvs] > 0 && $pass < $passes} {
    drt::step_dr 7 [expr {-((2 * $pass) % 7)}] 8 8 32 8 0.95 2 1
    incr pass
  }
  drt::step_end
  utl::info FLW 73 "detailed route: $pass passes, [drt::detailed_route_num_drvs] violations"
}

# A pin without an access point (DRT-1231) stops the router, also on nets
# that repair did not touch. We destroy those nets' wires as well and route
# again, up to three times.
proc route_detailed {block route_args passes} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {route_passes $route_args $passes} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    if {$attempt > 3 || ![string match *DRT-1231* "$message $output"]} {
      error $message
    }
    set nets {}
    foreach line [split $output \n] {
      if {![string match *DRT-1231* $line]} continue
      foreach word [regexp -all -inline {[^\s()']+} [string map {\\ {}} $line]] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
          set inst [$block findInst $inst_name]
          if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
            set net [[$inst findITerm $pin_name] getNet]
          }
        }
        if {$net ne "NULL" && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    if {![llength $nets]} {
      error "DRT-1231 names no net: $message"
    }
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::warn FLW 72 "DRT-1231: routing [llength $nets] more nets again"
  }
}

if {$rerouted} {
  route_detailed $block $route_args $route_passes
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      route_detailed $block $route_args $route_passes
      incr antenna_rounds
    }
  }
  set router_violations [drt::detailed_route_num_drvs]
} else {
  set router_violations "none, not run"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "ECO left nets unrouted"
}

# Fill and supplies
if {$cells_changed} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
foreach net $clock_nets {
  unset_dont_touch [get_nets [$net getName]]
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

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
      [dict get $figures_before $scene $check] [dict get $figures_repaired $scene $check] \
      [dict get $figures_after $scene $check]]
  }
}
lappend lines "cells added $added resized $resized moved $moved removed $removed"
lappend lines "nets routed again $rerouted, clock nets $clocks_rerouted"
lappend lines "router violations $router_violations"
lappend lines "run time [expr {[clock seconds] - $stage_start}] s"
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
