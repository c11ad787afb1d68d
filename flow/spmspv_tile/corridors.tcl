# Routing corridors for the top: M6 routing blockages in bands along the
# tile's long axis, one band in each gap between the M6 strap pairs, sized so
# that a third of the M6 tracks over the tile stay free.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set die [$block getDieArea]
set die_height [expr [$die yMax] - [$die yMin]]
set track [ord::microns_to_dbu 0.064]

# strap pairs on M6, as y intervals
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $m6 && [$box getDX] > [$box getDY] } {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
if { [llength $straps] < 2 } {
  utl::error FLW 920 "corridors: no M6 straps found"
}

# free spans between straps, the die edges included
set spans {}
set low [$die yMin]
foreach strap $straps {
  lassign $strap y_min y_max
  if { $y_min - $low > 4 * $track } {
    lappend spans [list $low $y_min]
  }
  set low [expr max($low, $y_max)]
}
if { [$die yMax] - $low > 4 * $track } {
  lappend spans [list $low [$die yMax]]
}

# each span gives the same share of its height, centred in it
set free 0
foreach span $spans {
  set free [expr $free + [lindex $span 1] - [lindex $span 0]]
}
set share [expr double($die_height) / 3.0 / $free]
set blocked 0
foreach span $spans {
  lassign $span y_min y_max
  set band [expr int(ceil(($y_max - $y_min) * $share / $track)) * $track]
  set y_low [expr ($y_min + $y_max - $band) / 2]
  odb::dbObstruction_create $block $m6 [$die xMin] $y_low [$die xMax] [expr $y_low + $band]
  set blocked [expr $blocked + $band]
}
utl::info FLW 921 [format "corridors: %d M6 bands, %.1f%% of the tile height" \
  [llength $spans] [expr 100.0 * $blocked / $die_height]]
source [file join [file dirname [info script]] via_pads.tcl]
source [file join [file dirname [info script]] south_edge.tcl]
