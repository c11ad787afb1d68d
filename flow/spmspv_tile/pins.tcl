# Every signal pin is on the north edge, which faces the spine, on M5, and
# clk sits at the centre of that edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMin]]
set die_width [expr [ord::dbu_to_microns [$die xMax]] - $die_x]
set die_top [ord::dbu_to_microns [$die yMax]]

place_pin -pin_name clk -layer M5 -location [list [expr $die_x + $die_width / 2] $die_top] \
  -pin_size {0.024 0.384} -force_to_die_boundary

# Scan chain k is stitched through the k-th quarter of the tile from the
# west, so its ports sit over that quarter, scan_in west of scan_out.
set placed {clk}
set chains 0
while { [$block findBTerm "scan_in\[$chains\]"] != "NULL" } {
  incr chains
}
set quarter [expr $die_width / $chains]
for { set chain 0 } { $chain < $chains } { incr chain } {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] share {0.25 0.75} {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.384} -force_to_die_boundary \
      -location [list [expr $die_x + ($chain + $share) * $quarter] $die_top]
    lappend placed $name
  }
}

# The other pins keep the places of the release that wrote the table, so
# that the engine's wires to them stay as they were.
source [file join [file dirname [info script]] .. common pin_table.tcl]
place_pin_table $::env(TILE_PIN_TABLE)
