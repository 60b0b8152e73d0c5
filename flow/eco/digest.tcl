# Text digest of a routed database, for comparing the input and output of an ECO round

read_db $::env(DIGEST_DB)
set block [ord::get_db_block]
if {![llength [$block getInsts]] || ![llength [$block getNets]]} {
  error "$::env(DIGEST_DB) holds no placed design"
}
set out [open $::env(DIGEST_FILE) w]

# Cells
foreach inst [$block getInsts] {
  puts $out [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch]]
}

# Nets, their pins, wires and guides
# A wire is compared by its encoding, entry by entry, so that a net routed
# again along the same path still counts as changed.
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  puts $out [list net [$net getName] [$net getSigType] [$net isSpecial] [$net isDoNotTouch] [lsort $pins]]

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set entries {}
    set count [$wire count]
    for {set i 0} {$i < $count} {incr i} {
      lappend entries [$wire getOpcode $i] [$wire getData $i]
    }
    puts $out [list wire [$net getName] $entries]
  }

  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $guides]} {
    puts $out [list guides [$net getName] [lsort $guides]]
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
      puts $out [list swire [$net getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

close $out
