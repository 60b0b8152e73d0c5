# Checks on the globally placed bank, run by the flow's run target
#
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal SRAM or a supply pin that the grid does not reach.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set failures {}

# Constraints
# The committed SDC is read as written, so that a name it misses is seen.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[regexp {STA-0(349|351|354|357|361|363|366)|not found} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

sta::redirect_string_begin
check_setup
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[string match *Warning* $line]} {
    lappend failures "check_setup: $line"
  }
}

# SRAMs
# Each is fixed, inside the die, clear of the others, on the site grid in x and
# on the M4 track grid in y, so that its pins land on tracks.
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend srams $inst }
}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "SRAM $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "SRAM $name lies outside the die"
  }
  if {[$box xMin] % $site_width || [$box yMin] % $m4_pitch} {
    lappend failures "SRAM $name is off the placement grid"
  }
  foreach other $srams {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "SRAM $name overlaps [$other getName]"
    }
  }
}

# Supply
# Every supply pin must join VDD or VSS by the grid's rules. The grid can only
# be traced once cells sit on rows, so this session legalises a copy of the
# placement, which it never writes.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 40 "[llength $failures] placement checks failed"
}
puts "Placement checks passed"
