# Error log ECO: one corner of the top, timed as sign-off times it

set session_start [clock seconds]
set corner $::env(ERROR_LOG_CORNER)
set timing_mode func
if {[info exists ::env(ERROR_LOG_MODE)]} {
  set timing_mode $::env(ERROR_LOG_MODE)
}

# Views, layout and parasitics
# Without a list of its own, a corner takes the flow's list of its role.
if {[info exists ::env(ERROR_LOG_LIB_FILES)]} {
  set lib_files $::env(ERROR_LOG_LIB_FILES)
} else {
  set lib_files $::env([dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner])
}
foreach file $lib_files {
  read_liberty $file
}
read_db $::env(ERROR_LOG_DB)
read_spef $::env(ERROR_LOG_SPEF)

# Constraints
# Sign-off sources the top's SDC with the mode set. Mode flow leaves it unset, so the
# constraints are the flow's own, with the banks' early derate of 0.70.
if {$timing_mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $timing_mode
}
set ::clock_tree_built 1
read_sdc $::env(ERROR_LOG_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(ERROR_LOG_TIMING_REPORT)
file delete $report_file

# Lines of the report go to the log as well.
proc note {text} {
  set file [open $::report_file a]
  puts $file $text
  close $file
  puts $text
}

# The register whose name is the RTL name, with or without the suffix that synthesis adds
proc register_cell {name} {
  set prefix [lindex [split $name .] 0]
  foreach cell [get_cells -quiet $prefix.*] {
    set full [get_full_name $cell]
    if {$full eq $name || [string first "$name\$" $full] == 0} {
      return $cell
    }
  }
  error "no register $name"
}

# Registers of one block of the top, by the prefix of their names
proc registers_of {prefix} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string first $prefix [get_full_name $cell]] == 0} {
      lappend cells $cell
    }
  }
  return $cells
}

# Routed length of a net, in um
proc wire_length {net} {
  utl::redirectStringBegin
  report_wire_length -net [$net getName] -detailed_route
  set line [utl::redirectStringEnd]
  if {![regexp {length: ([0-9.]+)um} $line -> length]} {
    return 0.0
  }
  return $length
}

# Cells of a path from its startpoint, with their places and the routed length of the net
# that each one drives
proc path_cells {path_end} {
  set lines [list [format "%-44s %-24s %9s %9s %9s %6s" cell master x y wire fanout]]
  set start [get_property $path_end startpoint]
  set started 0
  foreach pin [lreverse [[$path_end path] pins]] {
    if {$pin eq $start} {
      set started 1
    }
    if {!$started || [sta::pin_direction $pin] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    lassign [$inst getLocation] x y
    lappend lines [format "%-44s %-24s %9.3f %9.3f %9.1f %6d" [get_full_name $cell] \
      [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
      [wire_length $net] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]]
  }
  return [join $lines \n]
}

note "error log timing: corner $corner, mode $timing_mode"
note "database $::env(ERROR_LOG_DB)"
note "parasitics $::env(ERROR_LOG_SPEF)"

# Worst slack
note [format "setup worst %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
note [format "hold worst %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report_file

# East merge
# Its registers capture the banks' return chains and launch the east port.
set east_merge [registers_of u_east_merge.]
foreach side {max min} {
  note "\neast merge, paths that end there, $side"
  report_checks -path_delay $side -to $east_merge -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
  report_checks -path_delay $side -to $east_merge -fields {slew cap fanout} -digits 1 >> $report_file
  note "\neast merge, paths that start there, $side"
  report_checks -path_delay $side -from $east_merge -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
}

# Error event to the CSR
# The data_err event leaves the east merge and is counted from event_pulse[1] in the CSR,
# about 820 um to the west. The tag copies of the error log take the same route, so every
# path from the east merge into the CSR is listed.
set event_register [register_cell {u_csr.event_pulse[1]}]
set event_pin [get_pins -of_objects $event_register -filter "lib_pin_name == D"]
set csr [registers_of u_csr.]
foreach side {max min} {
  set path_end [lindex [find_timing_paths -path_delay $side -to $event_pin] 0]
  note "\nerror event path, $side, from [get_full_name [get_property $path_end startpoint]]"
  note [path_cells $path_end]
  report_checks -path_delay $side -to $event_pin -fields {slew cap fanout} -digits 1 >> $report_file
  note "\neast merge to the CSR, $side"
  report_checks -path_delay $side -from $east_merge -to $csr -group_path_count 40 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
}

# Error log paths
# Worst slack of each group of the specification's table: setup in a slow session, hold in
# a fast one.
set side [expr {$corner eq "FF" ? "min" : "max"}]
proc register_pins {prefix pin} {
  set pins {}
  foreach cell [registers_of $prefix] {
    lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]
  }
  return $pins
}
proc worst_slack {args} {
  set path [lindex [find_timing_paths -path_delay $::side {*}$args] 0]
  if {$path eq ""} {
    return "no path"
  }
  return [format "%+.1f ps" [get_property $path slack]]
}
set tag_copies [registers_of u_east_merge.data_err_tag]
set registered_tags [registers_of u_csr.event_tag]
note "\nerror log paths, $side"
note "  return chain to tag copy: [worst_slack -through [get_pins u_bank*/ret_out_tag*] \
  -to [register_pins u_east_merge.data_err_tag D]]"
note "  tag across the die: [worst_slack -from $tag_copies -to [register_pins u_csr.event_tag D]]"
note "  error event: [worst_slack -from [register_cell u_east_merge.e_rd_err] -to $event_pin]"
note "  log write: [worst_slack -from [concat $registered_tags [list $event_register]] \
  -to [register_pins u_csr.error_log_ D]]"

note "\nsession [expr {[clock seconds] - $session_start}] s"
