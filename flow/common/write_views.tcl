foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)

# A routed block takes its budgets from its built tree and its extracted
# wires. The mean clock arrival needs the wires, and the port loads need the
# wires read once more after them.
if { [info exists env(CLOCK_TREE_BUILT)] } {
  set ::clock_tree_built 1
}
if { [info exists env(DESIGN_SPEF)] } {
  read_spef $env(DESIGN_SPEF)
  read_sdc $env(DESIGN_SDC)
  read_spef $env(DESIGN_SPEF)
} else {
  read_sdc $env(DESIGN_SDC)
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if { [info exists env(CLOCK_TREE_BUILT)] } {
  set_propagated_clock [all_clocks]
}

# The top routes through the M6 corridors, so the abstract must leave them
# open and close the tile's own M6 instead. The corridor blockages are swapped
# for blockages over the rest of M6, straps excepted, in this session only.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set open_bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
    lappend open_bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $m6 } {
        lappend open_bands [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set low [$die yMin]
foreach band [lsort -integer -index 0 $open_bands] {
  lassign $band band_low band_high
  if { $band_low > $low } {
    odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $band_low
  }
  set low [expr max($low, $band_high)]
}
if { $low < [$die yMax] } {
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] [$die yMax]
}

# The timing model comes first, from the wires as routed.
write_timing_model -library_name [file rootname [file tail $env(VIEW_LIB)]] $env(VIEW_LIB)

# Below M6 the top has no business inside the tile but at its pins, which
# are on M5 along the north edge: M1 to M4 are closed over the whole tile
# and M5 up to a strip of 1 um along that edge, where the tile's other wires
# stay obstructions of their own. The abstract is then written with little
# bloat, since the default (ten pitches) closes the M6 corridors, which lie
# between straps 3.24 um apart and are about 1 um wide.
# The wires of the nets on the signal pins are taken out of this session
# too, or their obstructions would cover the pins they start from; in the
# strip they run straight from each pin on its own track.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set pin_strip [ord::microns_to_dbu 1.0]
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] - $pin_strip }]

if { [info exists env(VIEW_LEF)] } {
  write_abstract_lef -bloat_factor 0 $env(VIEW_LEF)
}
