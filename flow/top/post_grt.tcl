# Hold cells down to size, then design repair after timing repair

# Hold cells down to size
# Hold repair picks the HB4 delay cell and adds cells until a path holds, so a path that needed
# 45 ps at FF took two HB4 cells (about 84 ps) and kept the rest as spare slack: in run
# top-route-5 every west write data input had two HB4 cells and 33 ps of hold slack at FF
# (23 ps over the 10 ps margin), and the hold cells were 8.18% of the cell area against under
# 8%. Hold cells joined by a net form a group, whose paths may run through several of them.
# Each group's smallest hold slack over both corners, less the margin plus 10 ps, is its budget,
# and its cells in turn take the smallest HB cell of their flavour whose delay cut at FF (from
# the kit's Liberty at 1.44 fF and 20 ps of slew) fits the budget left. After all changes, a
# group that holds by less than the margin plus 5 ps at either corner, as where SS binds and
# the cut there is about twice as large, gets its cells back. A faster cell only helps setup.
set ::hb_delay_fast {0 17.9 25.2 33.3 42.1}
proc hold_group_root {parents name} {
  while {[dict get $parents $name] ne $name} {
    set name [dict get $parents $name]
  }
  return $name
}
proc downsize_hold_cells {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set holds [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    if {![regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    dict set holds [$inst getName] [list $size $flavour]
  }
  set parents [dict create]
  dict for {name info} $holds { dict set parents $name $name }
  dict for {name info} $holds {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      set other [[$iterm getInst] getName]
      if {$other ne $name && [dict exists $holds $other]} {
        dict set parents [hold_group_root $parents $other] [hold_group_root $parents $name]
      }
    }
  }
  set groups [dict create]
  dict for {name info} $holds { dict lappend groups [hold_group_root $parents $name] $name }

  set plan {}
  dict for {root members} $groups {
    set budget inf
    foreach name $members {
      set budget [expr {min($budget, [get_property [get_pins $name/Y] slack_min] - $margin - 10)}]
    }
    foreach name $members {
      lassign [dict get $holds $name] size flavour
      for {set smaller 1} {$smaller < $size} {incr smaller} {
        set cut [expr {[lindex $::hb_delay_fast $size] - [lindex $::hb_delay_fast $smaller]}]
        if {$cut <= $budget} break
      }
      if {$smaller == $size} continue
      set budget [expr {$budget - $cut}]
      lappend plan [list $name $size $smaller $flavour $root]
    }
  }
  foreach step $plan {
    lassign $step name size smaller flavour
    replace_cell $name HB${smaller}xp67_ASAP7_75t_$flavour
  }
  set undone {}
  foreach step $plan {
    lassign $step name size smaller flavour root
    if {[get_property [get_pins $name/Y] slack_min] < $margin + 5 && $root ni $undone} {
      lappend undone $root
    }
  }
  set kept 0
  set saved 0.0
  foreach step $plan {
    lassign $step name size smaller flavour root
    set inst [$block findInst $name]
    if {$root in $undone} {
      replace_cell $name HB${size}xp67_ASAP7_75t_$flavour
      continue
    }
    set old [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_$flavour]
    set new [$inst getMaster]
    set saved [expr {$saved + ([$old getWidth] * [$old getHeight] - [$new getWidth] * [$new getHeight]) / double($dbu) / $dbu}]
    incr kept
  }
  utl::info FLW 82 [format "%d of %d hold cells made smaller (%d groups put back), %.1f um2 saved" \
    $kept [dict size $holds] [llength $undone] $saved]
}

estimate_parasitics -global_routing
report_worst_slack -min
downsize_hold_cells $::env(HOLD_SLACK_MARGIN)
report_worst_slack -min

# Design repair after timing repair
# Hold repair at global route loads nets that design repair has already passed. In run
# top-route-4 such nets in the west strip, and the bank outputs to the east merge, read
# 270 to 280 ps of slew at the end of global route and 324 to 374 ps at sign-off (limit
# 320 ps).
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
report_worst_slack -max
