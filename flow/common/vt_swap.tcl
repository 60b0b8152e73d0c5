# Threshold-voltage swap on the routed database, the last step of a level's flow
#
# The kit's LVT, RVT and SLVT libraries give each cell the same outline, the same pins and
# the same obstructions on every metal; only the implant layers differ. A cell on a path
# that misses setup can therefore take the SLVT twin of its master on the routed and
# filled database without any new placement or routing.
#
# The swaps are planned in a session of their own (vt_swap_plan.tcl), which extracts the
# routed database, times it at every corner, and on every path whose setup slack at the
# slow corner is below VT_SWAP_SETUP_TARGET swaps each LVT or RVT cell of the data path to
# SLVT: the combinational cells and the launching register, never the capturing register,
# a clock gate, a macro or a cell of the clock network. A swap is kept only while every pin
# of the cell keeps at least VT_SWAP_HOLD_FLOOR of hold slack at every corner; a cell whose
# pins start below VT_SWAP_HOLD_FLOOR is left alone. Rounds repeat until no path is below
# the target, a round swaps nothing, or VT_SWAP_ROUNDS have run. The plan is a list of cell
# names and masters, which the final report's session then applies to its own database.
# Extraction puts each net's wire entries in path order, so the session that extracts
# never writes the database: the final database differs from the routed one by the
# swapped masters alone.
#
# A hold round follows, the other way: on every path whose hold slack at any corner is below
# VT_SWAP_HOLD_TARGET, each SLVT or LVT cell of the data path takes its next slower twin
# (SLVT to LVT, LVT to RVT), launching register included, capturing register, clock gates,
# macros and clock cells never. A swap is kept only while every pin of the cell keeps at
# least VT_SWAP_SETUP_TARGET of setup slack at the slow corner. Hold rounds repeat as the
# setup rounds do. In run clean-4 the routed top missed hold by 1.5 ps at SS in shift on a
# scan input's two LVT buffers, which detailed routing had taken below the flow's repair.
#
# Variables (ps):
#   VT_SWAP_SETUP_TARGET  setup slack to reach at the slow corner
#   VT_SWAP_HOLD_FLOOR    hold slack that every pin of a swapped cell keeps
#   VT_SWAP_HOLD_TARGET   hold slack to reach at every corner (optional; no hold round without it)
#   VT_SWAP_ROUNDS        rounds at most, of each kind
#   VT_SWAP_REPORT        report file, by default 6_vt_swap.rpt in the flow's reports

namespace eval vt_swap {
  variable swapped {}
  variable dir [file dirname [file normalize [info script]]]
}

# SLVT twin of an LVT or RVT master, or the empty string
proc vt_swap::twin {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${stem}SL]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Next slower twin of an SLVT or LVT master (SLVT to LVT, LVT to RVT), or the empty string
proc vt_swap::slower_twin {master_name} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name -> stem vt]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Worst setup slack over the pins of a cell at the slow corner, in ps
proc vt_swap::cell_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that the step never swaps: registers that capture, clock gates, clock cells and
# macros. Launching registers are taken separately.
proc vt_swap::is_register {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master_name]
}

# Worst hold slack over the pins of a cell (a timing instance), at every corner, in ps
proc vt_swap::hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of the timed paths, in ps
# The slacks come from path search, not from the timer's running worst slack, which after a
# swap can hold an endpoint's arrival against a required time of zero. In run clean-3 it read
# -5,620.3 ps at a scan enable pin whose slack was +769.0 ps (run top-vtswap-2).
proc vt_swap::worst_slack {min_max scenes} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $min_max -scenes $scenes -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack at the slow corner, in ps
proc vt_swap::setup_slack {} {
  return [vt_swap::worst_slack max [lindex [sta::scenes] 0]]
}

# Worst hold slack at any corner, in ps
proc vt_swap::worst_hold {} {
  return [vt_swap::worst_slack min [sta::scenes]]
}

# Data path cells of the paths below the target, launching register included, in path
# order from the endpoint, each as a timing instance. The walk stops at the launching
# register or macro, before the clock network. Names are not used, since the timer escapes
# the brackets of register names.
proc vt_swap::candidates {target {min_max max}} {
  set cells {}
  set seen {}
  set scenes [expr {$min_max eq "max" ? [lindex [sta::scenes] 0] : [sta::scenes]}]
  set paths [find_timing_paths -path_delay $min_max -scenes $scenes \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  foreach path_end $paths {
    set first 1
    foreach pin [[$path_end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        # A port: the path ends or starts here.
        if {!$first} break
        set first 0
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set master_name [[$inst getMaster] getName]
      if {$first} {
        # The capturing end is never swapped.
        set first 0
        continue
      }
      if {[[$inst getMaster] isBlock]} break
      set register [vt_swap::is_register $master_name]
      if {!($register && [string match ICG* $master_name]) && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        lappend cells $cell
      }
      if {$register} break
    }
  }
  return $cells
}

proc vt_swap::run {} {
  variable swapped
  set target $::env(VT_SWAP_SETUP_TARGET)
  set floor $::env(VT_SWAP_HOLD_FLOOR)
  set setup_before [vt_swap::setup_slack]
  set hold_before [vt_swap::worst_hold]
  set kept_back 0
  set rounds 0
  while {$rounds < $::env(VT_SWAP_ROUNDS) && [vt_swap::setup_slack] < $target} {
    incr rounds
    set count 0
    foreach cell [vt_swap::candidates $target] {
      set inst [sta::sta_to_db_inst $cell]
      set old [$inst getMaster]
      set new [vt_swap::twin [$old getName]]
      if {$new eq ""} continue
      if {[vt_swap::hold_slack $cell] < $floor} {
        incr kept_back
        continue
      }
      $inst swapMaster $new
      if {[vt_swap::hold_slack $cell] < $floor} {
        $inst swapMaster $old
        incr kept_back
        continue
      }
      lappend swapped [list [$inst getName] [$old getName] [$new getName]]
      incr count
    }
    utl::info FLW 110 "threshold-voltage swap round $rounds: $count cells to SLVT,\
      setup [format %.1f [vt_swap::setup_slack]] ps at the slow corner"
    if {!$count} break
  }
  set setup_rounds $rounds
  set setup_swaps [llength $swapped]

  # Hold rounds
  set hold_rounds 0
  set hold_kept_back 0
  set hold_after_setup [vt_swap::worst_hold]
  if {[env_var_exists_and_non_empty VT_SWAP_HOLD_TARGET]} {
    set hold_target $::env(VT_SWAP_HOLD_TARGET)
    while {$hold_rounds < $::env(VT_SWAP_ROUNDS) && [vt_swap::worst_hold] < $hold_target} {
      incr hold_rounds
      set count 0
      foreach cell [vt_swap::candidates $hold_target min] {
        set inst [sta::sta_to_db_inst $cell]
        set old [$inst getMaster]
        set new [vt_swap::slower_twin [$old getName]]
        if {$new eq ""} continue
        $inst swapMaster $new
        if {[vt_swap::cell_setup_slack $cell] < $target} {
          $inst swapMaster $old
          incr hold_kept_back
          continue
        }
        lappend swapped [list [$inst getName] [$old getName] [$new getName]]
        incr count
      }
      utl::info FLW 113 "threshold-voltage swap hold round $hold_rounds: $count cells to a slower twin,\
        hold [format %.1f [vt_swap::worst_hold]] ps at any corner"
      if {!$count} break
    }
  }

  set lines {}
  lappend lines [format "setup at the slow corner %8.1f ps before, %8.1f ps after (target %s ps)" \
    $setup_before [vt_swap::setup_slack] $target]
  lappend lines [format "hold at any corner       %8.1f ps before, %8.1f ps after (floor %s ps a swapped cell)" \
    $hold_before [vt_swap::worst_hold] $floor]
  lappend lines "setup rounds $setup_rounds, cells swapped $setup_swaps, cells left for hold $kept_back"
  if {[env_var_exists_and_non_empty VT_SWAP_HOLD_TARGET]} {
    lappend lines [format "hold after the setup rounds %8.1f ps; hold rounds %d (target %s ps),\
      cells swapped %d, cells left for setup %d" $hold_after_setup $hold_rounds $::env(VT_SWAP_HOLD_TARGET) \
      [expr {[llength $swapped] - $setup_swaps}] $hold_kept_back]
  }
  foreach swap $swapped {
    lappend lines "swap [join $swap { }]"
  }
  set report_file $::env(REPORTS_DIR)/6_vt_swap.rpt
  if {[env_var_exists_and_non_empty VT_SWAP_REPORT]} {
    set report_file $::env(VT_SWAP_REPORT)
  }
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report
  foreach line [lrange $lines 0 end-[llength $swapped]] {
    utl::info FLW 111 $line
  }
}

# The plan: one line a swapped cell, with its name and its new master
proc vt_swap::write_plan {file} {
  variable swapped
  set plan [open $file w]
  foreach swap $swapped {
    puts $plan [list vt_swap::apply [lindex $swap 0] [lindex $swap 2]]
  }
  close $plan
}

proc vt_swap::apply {inst_name master_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "threshold-voltage swap: no cell $inst_name or master $master_name"
  }
  $inst swapMaster $master
}

# Plans the swaps in a session of its own and applies them here
proc vt_swap::plan_and_apply {} {
  variable dir
  set plan $::env(OBJECTS_DIR)/6_vt_swap_plan.tcl
  file delete $plan
  set script [file join $dir vt_swap_plan.tcl]
  set openroad [info nameofexecutable]
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  exec $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  if {![file exists $plan]} {
    error "threshold-voltage swap: the planning session wrote no plan"
  }
  set count 0
  set file [open $plan]
  while {[gets $file line] >= 0} {
    eval $line
    incr count
  }
  close $file
  utl::info FLW 112 "threshold-voltage swap: $count cells take their SLVT twin"
}
