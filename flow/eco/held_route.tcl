# Route of changed nets with every other net held

# Held nets
# The router rips up and routes again every regular net in each tile that it visits (run
# bank-eco-2), so every net but the changed ones is held during the route: its wire is
# detached and its shapes stand in as special wires, which the router sees and never
# changes. Its guides go too, since the router stops at the guides of a special net
# (DRT-0218). Each held net gets its own wire and guides back afterwards.
#
# The router writes the access points of every pin back at its end, and on a database that
# already held them it stopped there with a segmentation fault (dbITerm::setAccessPoint), so
# they are removed first; the router makes them anew.
#
# With the other nets held, a pass over the die takes about 20 s, so every pass rips up and
# routes all changed nets, not only those around violations (ripup mode 2).
# The result is the number of violations, or the nets of pins without access (DRT-1231).
# The router does not see corner spacing against the held wiring (run bank-eco-3), so a
# result of 0 still wants a rule check with every net in place.
# The callers share the globals block, route_args and state_dir. Passes default to the
# error log's setting.
proc route_changed {changed {passes ""}} {
  if {$passes eq ""} {
    set passes $::env(ERROR_LOG_ROUTE_PASSES)
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    odb::dbWire_detach $wire
    lappend held [list $net $wire $swire $guides]
  }
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  utl::info FLW 735 "[llength $held] nets held, [dict size $changed] routed"

  utl::teeStringBegin
  set failed [catch {
    detailed_route -single_step_dr {*}$::route_args
    drt::step_dr 7 0 3 8 32 8 1.0 1 1
    set pass 1
    while {[drt::detailed_route_num_drvs] > 0 && $pass < $passes} {
      drt::step_dr 7 [expr {-((2 * $pass) % 7)}] 8 8 32 8 0.95 1 1
      incr pass
    }
    drt::step_end
  } message]
  set output [utl::teeStringEnd]

  foreach entry $held {
    lassign $entry net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested connected jumper
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $connected
      $restored setIsJumper $jumper
    }
  }
  if {!$failed} {
    return [drt::detailed_route_num_drvs]
  }
  if {![string match *DRT-1231* "$message $output"]} {
    error $message
  }
  set nets {}
  foreach line [split "$message\n$output" \n] {
    if {![string match *DRT-1231* $line]} continue
    foreach word [regexp -all -inline {[^\s()']+} $line] {
      set net [$::block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$::block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && [$net getName] ni $nets} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# The incremental router works on top of routes that it holds, and a session that reads a
# routed database holds none, so it first reads the database's own guides.
proc read_database_guides {} {
  set file_name $::state_dir/guides.txt
  set file [open $file_name w]
  foreach net [$::block getNets] {
    set guides [$net getGuides]
    if {![llength $guides]} continue
    puts $file [$net getName]
    puts $file "("
    foreach guide $guides {
      set box [$guide getBox]
      puts $file "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $file ")"
  }
  close $file
  read_guides $file_name
}

# A pin taken off and put back, so that the incremental router sees the net
proc touch {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# A net whose pins lie in one or two gcells can come out of the incremental router without
# guides, and the detailed router then leaves it open. It gets the guides that a full global
# route gives such a net: the gcells around its pins on M1 to M3.
proc add_local_guides {names} {
  set grid [$::block getGCellGrid]
  set tech [[ord::get_db] getTech]
  set added 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getGuides]] || [llength [$net getITerms]] < 2} continue
    set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    set bounds {}
    foreach {axis low high} {X xMin xMax Y yMin yMax} {
      set lines [$grid getGrid$axis]
      set first [tcl::mathfunc::min {*}[lmap box $boxes {$box $low}]]
      set last [tcl::mathfunc::max {*}[lmap box $boxes {$box $high}]]
      set from [lindex $lines 0]
      set to [lindex $lines end]
      foreach line $lines {
        if {$line <= $first} {
          set from $line
        }
        if {$line >= $last} {
          set to $line
          break
        }
      }
      lappend bounds $from $to
    }
    lassign $bounds x_from x_to y_from y_to
    foreach {layer via_layer} {M1 M2 M2 M3 M3 M3} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x_from $y_from $x_to $y_to] 0
    }
    incr added
  }
  if {$added} {
    utl::info FLW 737 "$added nets without guides get local guides"
  }
}
