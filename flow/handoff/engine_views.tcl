foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)

# the routed engine, its tree built and its wires as sign-off extracted them
set ::clock_tree_built 1
read_spef $env(DESIGN_SPEF)
read_sdc $env(DESIGN_SDC)
read_spef $env(DESIGN_SPEF)
set_propagated_clock [all_clocks]

if { [info exists env(VIEW_LIB)] } {
  write_timing_model -library_name [file rootname [file tail $env(VIEW_LIB)]] $env(VIEW_LIB)
}

if { ![info exists env(VIEW_LEF)] } {
  exit
}

# The die reaches the engine at its edge pins on M4 and at the supply straps
# on M8 and M9, and routes nothing through it below M8. M1 to M7 are closed
# over the whole engine but for a strip of 1 um along the west and east
# edges, where the pin nets' own wires are taken out so that their
# obstructions do not cover the pins. These edits stay in this session.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set strip [ord::microns_to_dbu 1.0]
foreach layer_name {M1 M2 M3 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M4] \
  [expr { [$die xMin] + $strip }] [$die yMin] [expr { [$die xMax] - $strip }] [$die yMax]

# supply pins
# Every M8 and M9 strap of the four supply nets is a pin shape, so the die's
# grid and bumps can land on any of them. VDD_PLL and VSS_PLL get ports of
# their own, because the layout has none for them.
foreach net_name {VDD VSS VDD_PLL VSS_PLL} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set shapes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} } {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
        incr shapes
      }
    }
  }
  if { $shapes == 0 } {
    utl::error FLW 901 "$net_name has no strap on M8 or M9"
  }
  puts "engine abstract: $net_name, $shapes strap shapes on M8 and M9"
}

# The straps would also be written as obstructions over their own pins, and
# below M8 the covers hold them already.
foreach net_name {VDD VSS VDD_PLL VSS_PLL} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# pll keep-out
# Above M7 the keep-out is closed but over the PLL itself, where its own
# supply straps are the pins and its bumps land.
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] in {M8 M9 Pad} } {
    set keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layer [$box getTechLayer]
    odb::dbObstruction_destroy $obstruction
    lassign $keep_out x0 y0 x1 y1
    foreach piece [list \
        [list $x0 $y0 $x1 [$pll_box yMin]] [list $x0 [$pll_box yMax] $x1 $y1] \
        [list $x0 [$pll_box yMin] [$pll_box xMin] [$pll_box yMax]] [list [$pll_box xMax] [$pll_box yMin] $x1 [$pll_box yMax]]] {
      odb::dbObstruction_create $block $layer {*}$piece
    }
  }
}

write_abstract_lef -bloat_factor 0 $env(VIEW_LEF)
