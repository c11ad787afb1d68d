source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] .. common edge_rules.tcl]

set plan [engine::derive]
set block [ord::get_db_block]

namespace eval engine {
  variable m7_pitch 5.4
  variable m8_pitch 6.48
  variable m9_pitch 6.0
  variable m9_offset 1.0
  variable mesh_width 2.0
}

# lowest M6 strap of the tile's supply pins in the given orientation, and its net
proc engine::first_strap { orientation } {
  set master [[ord::get_db] findMaster spmspv_tile]
  set height [ord::dbu_to_microns [$master getHeight]]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == "M6" && [$box getDX] > [$master getWidth] / 2 } {
          set centre [expr { ([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron] }]
          lappend straps [list [expr { $orientation == "MX" ? $height - $centre : $centre }] $net_name]
        }
      }
    }
  }
  if { [llength $straps] == 0 } {
    utl::error FLW 831 "spmspv_tile has no M6 supply straps in its view"
  }
  return [lindex [lsort -real -index 0 $straps] 0]
}

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {.*} -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern {.*} -pin_pattern {^VSS_PLL$} -ground
global_connect

# The PLL supply is a second pair of nets in the core domain, so every
# digital strap names its nets.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_PLL VSS_PLL}
set digital {VDD VSS}

# core grid
# Rails on M1 and M2 reach M6 over M5 in the spine and the strips. M7 pairs
# every 5.4 um carry the via stacks from M8 onto the tiles' M6 straps, and
# M8 and M9 are a dense mesh under the bumps.
# Engines abut at their north and south edges, where an M8 strap runs along
# the edge, so the outermost straps stand back half the deck's wide-metal
# spacing. The grid puts a strap's centre at its offset. M7 and M9 end at
# their last via onto M8, so they stand back as well.
set setback [edge_clearance M8.S.8]
set core_m8_offset [expr { $setback + $engine::mesh_width / 2.0 }]
set core_height [dict get $plan core_h]
set core_m8_last [expr { $core_m8_offset + floor(($core_height - $core_m8_offset) / ($engine::m8_pitch / 2.0)) \
  * $engine::m8_pitch / 2.0 }]
if { $core_height - $core_m8_last - $engine::mesh_width / 2.0 < $setback - 1e-6 } {
  utl::error FLW 832 "engine grid: the last M8 strap ends within $setback um of the north edge"
}
puts [format "engine grid: core M8 from %.3f um, the last at %.3f um, %.3f um set back" $core_m8_offset \
  $core_m8_last $setback]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets $digital
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets $digital
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0 -nets $digital
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0 -nets $digital
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $engine::m7_pitch -offset 2.0 -nets $digital
add_pdn_stripe -grid core -layer M8 -width $engine::mesh_width -spacing [expr { $engine::m8_pitch / 2.0 - $engine::mesh_width }] \
  -pitch $engine::m8_pitch -offset $core_m8_offset -nets $digital
add_pdn_stripe -grid core -layer M9 -width $engine::mesh_width -spacing [expr { $engine::m9_pitch / 2.0 - $engine::mesh_width }] \
  -pitch $engine::m9_pitch -offset $engine::m9_offset -nets $digital
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches keep the via arrays of wide straps at the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# Over each tile row the M8 mesh restarts on the row's own M6 straps. The
# tile's M6 straps alternate VDD and VSS at half the mesh pitch, so each M8
# strap lies over a tile strap of its own net and every M7 crossing is a
# straight via stack. The north row is mirrored, so its pattern starts from
# its other edge, and with the other net. Each M8 strap is centred on its
# tile strap, which keeps the outermost ones 1 um inside the die, over the
# tile's first strap at 2 um from its south edge.
set tiles [engine::instances_of spmspv_tile]
foreach row {south north} first {0 1} {
  set instances {}
  foreach index [list $first [expr { $first + 2 }] [expr { $first + 4 }] [expr { $first + 6 }]] {
    lappend instances [lindex $tiles $index]
  }
  lassign [engine::tile_location $first] tile_x tile_y orientation
  lassign [engine::first_strap $orientation] first_y first_net
  set offset $first_y
  set tile_height [dict get $plan tile_h]
  set last_y [expr { $first_y + floor(($tile_height - $first_y) / ($engine::m8_pitch / 2.0)) * $engine::m8_pitch / 2.0 }]
  set outer [expr { $row == "south" ? $first_y : $tile_height - $last_y }]
  if { $outer - $engine::mesh_width / 2.0 < $setback - 1e-6 } {
    utl::error FLW 833 "engine grid: the $row row's outermost M8 strap ends within $setback um of the die edge"
  }
  set starts [expr { $first_net == "VDD" ? "POWER" : "GROUND" }]
  puts [format "engine grid: %s row, M8 from %.3f um over the row with %s, every %.2f um" $row $offset $first_net [expr { $engine::m8_pitch / 2.0 }]]
  # The halo on the spine side keeps the spine's M5 straps half a row clear
  # of the tile's pins, and still across the first rail of the spine.
  set clear [expr { [dict get $plan row_h] / 2.0 }]
  set side [expr { $row == "south" ? [list 0 $clear] : [list $clear 0] }]
  define_pdn_grid -name $row -macro -instances $instances \
    -halo [list [expr { [dict get $plan gap] / 2.0 }] [lindex $side 0] [expr { [dict get $plan gap] / 2.0 }] [lindex $side 1]]
  add_pdn_stripe -grid $row -layer M8 -width $engine::mesh_width -spacing [expr { $engine::m8_pitch / 2.0 - $engine::mesh_width }] \
    -pitch $engine::m8_pitch -offset [format %.3f $offset] -starts_with $starts -nets $digital
  add_pdn_connect -grid $row -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $row -layers {M7 M8} -cut_pitch 0.078
  add_pdn_connect -grid $row -layers {M8 M9} -cut_pitch 0.114
}

# pll
# Its own straps, from its M6 pins up to M9 under its bump pair, stay over
# the pll itself. The blockages that keep signals and the digital grid out of
# the keep-out are lifted on M7 to M9 while the grid is built, then restored.
define_pdn_grid -name pll -macro -cells {core_pll}
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 1.0 -nets {VDD_PLL VSS_PLL}
add_pdn_stripe -grid pll -layer M8 -width $engine::mesh_width -spacing [expr { $engine::m8_pitch / 2.0 - $engine::mesh_width }] \
  -pitch $engine::m8_pitch -offset 1.0 -nets {VDD_PLL VSS_PLL}
add_pdn_stripe -grid pll -layer M9 -width $engine::mesh_width -spacing [expr { $engine::m9_pitch / 2.0 - $engine::mesh_width }] \
  -pitch $engine::m9_pitch -offset 1.0 -nets {VDD_PLL VSS_PLL}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

set pll_box [[$block findInst [lindex [engine::instances_of core_pll] 0]] getBBox]
set engine::lifted {}
set engine::ring {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { [$layer getName] in {M7 M8 M9} && [$box xMin] <= [$pll_box xMin] && [$box xMax] >= [$pll_box xMax]
       && [$box yMin] <= [$pll_box yMin] && [$box yMax] >= [$pll_box yMax] } {
    set keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend engine::lifted [list $layer {*}$keep]
    odb::dbObstruction_destroy $obstruction
    foreach piece [engine::subtract $keep [list [$pll_box xMin] [$pll_box yMin] [$pll_box xMax] [$pll_box yMax]]] {
      lappend engine::ring [odb::dbObstruction_create $block $layer {*}$piece]
    }
    # The channel between the keep-out and the west tiles is too narrow for
    # the mesh. M7 stays open there, since its strap in the channel joins the
    # strips north and south of the pll to the spine.
    if { [$layer getName] != "M7" } {
      set west_tiles [ord::microns_to_dbu [expr { [dict get $plan west] - [dict get $plan gap] / 2.0 }]]
      lappend engine::ring [odb::dbObstruction_create $block $layer [lindex $keep 2] [lindex $keep 1] $west_tiles [lindex $keep 3]]
    }
  }
}
