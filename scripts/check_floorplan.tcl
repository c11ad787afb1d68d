# Holds a placed tile (DESIGN_ODB) to its floorplan and scan targets.
# Runs in OpenROAD or the place-and-route tool.
set utilization_target 0.54
set utilization_low 0.52
set utilization_high 0.60
set strip_least 14.0
set halo 2.0
set pin_layer M5
set top_layer M6
set corridor_share [expr 1.0 / 3.0]

read_db $env(DESIGN_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc um { value } {
  return [ord::dbu_to_microns $value]
}

proc verdict { name failed detail } {
  upvar #0 failures failures
  if { $failed } {
    incr failures
    puts "FAIL $name: $detail"
  } else {
    puts "PASS $name: $detail"
  }
}

proc is_physical { master } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend macros $inst
  } elseif { ![is_physical $master] } {
    lappend cells $inst
  }
}

# utilization, cells and macros over the core
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr $area + [um [$master getWidth]] * [um [$master getHeight]]]
}
set core_area [expr [um [$core dx]] * [um [$core dy]]]
set utilization [expr $area / $core_area]
verdict utilization [expr $utilization < $utilization_low || $utilization > $utilization_high] \
  [format "%.1f%% (target %.0f%%, band %.0f%% to %.0f%%)" [expr 100 * $utilization] \
    [expr 100 * $utilization_target] [expr 100 * $utilization_low] [expr 100 * $utilization_high]]

# the side of each macro that holds its signal pins
proc pin_side { macro } {
  set box [$macro getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr $sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0]
    incr count
  }
  set middle [expr ([$box xMin] + [$box xMax]) / 2.0]
  return [expr { $sum / $count < $middle ? "west" : "east" }]
}

# pin edges face rows of at least the least strip
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set short_strips {}
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  set reach [ord::microns_to_dbu [expr $halo + 1.0]]
  set facing 0
  set narrowest 1e9
  foreach row $rows {
    if { [$row yMax] <= [$box yMin] || [$row yMin] >= [$box yMax] } {
      continue
    }
    if { $side == "east" } {
      set gap [expr [$row xMin] - [$box xMax]]
    } else {
      set gap [expr [$box xMin] - [$row xMax]]
    }
    if { $gap >= 0 && $gap <= $reach } {
      incr facing
      set narrowest [expr min($narrowest, [um [$row dx]])]
    }
  }
  if { $facing == 0 || $narrowest < $strip_least } {
    lappend short_strips [format "%s (%s edge): %d rows, narrowest %.1f um" \
      [$macro getName] $side $facing $narrowest]
  }
}
verdict strips [expr [llength $short_strips] > 0] \
  "[expr [llength $macros] - [llength $short_strips]] of [llength $macros] pin edges face rows of $strip_least um or more"
foreach line $short_strips {
  puts "  $line"
}

# rows narrower than the least strip get no taps, so they must stay empty;
# no cell lies inside a macro's halo
set narrow_rows {}
foreach row $rows {
  if { [um [$row dx]] < $strip_least } {
    lappend narrow_rows $row
  }
}
set halo_dbu [ord::microns_to_dbu [expr $halo - 0.1]]
set misplaced {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach row $narrow_rows {
    if { [$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] &&
         [$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax] } {
      lappend misplaced "[$inst getName] in a row of [format %.1f [um [$row dx]]] um"
    }
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if { [$box xMax] > [$macro_box xMin] - $halo_dbu && [$box xMin] < [$macro_box xMax] + $halo_dbu &&
         [$box yMax] > [$macro_box yMin] - $halo_dbu && [$box yMin] < [$macro_box yMax] + $halo_dbu } {
      lappend misplaced "[$inst getName] in the halo of [$macro getName]"
    }
  }
}
verdict keepouts [expr [llength $misplaced] > 0] \
  "[llength $misplaced] cells in macro halos or in rows under $strip_least um ([llength $narrow_rows] such rows)"
foreach line [lrange $misplaced 0 9] {
  puts "  $line"
}

# memories: nonzero stores flush with the west and east edges and pins
# facing inward, pointer stores on the spine side facing the nonzero stores,
# accumulator banks on the far edge; the edges are the die's, since the
# core stops a row short of the south and north edges
set tolerance [ord::microns_to_dbu 0.1]
set centre [expr ([$die xMin] + [$die xMax]) / 2.0]
set wrong {}
foreach macro $macros {
  set box [$macro getBBox]
  set side [pin_side $macro]
  set west_half [expr ([$box xMin] + [$box xMax]) / 2.0 < $centre]
  set description "[$macro getName] [$macro getOrient], pins [set side]"
  switch [[$macro getMaster] getName] {
    fakeram_256x128 {
      if { $west_half } {
        set good [expr {abs([$box xMin] - [$die xMin]) <= $tolerance && $side eq "east"}]
      } else {
        set good [expr {abs([$box xMax] - [$die xMax]) <= $tolerance && $side eq "west"}]
      }
    }
    fakeram7_256x32 {
      set spine_side [expr {[$die yMax] - [$box yMax] <= [ord::microns_to_dbu 1.0]}]
      set good [expr {$spine_side && $side eq ($west_half ? "west" : "east")}]
    }
    fakeregfile_128x64 {
      set good [expr {abs([$box yMin] - [$die yMin]) <= $tolerance}]
    }
    default {
      set good 0
      append description ", unknown master"
    }
  }
  if { !$good } {
    lappend wrong $description
  }
}
verdict orientation [expr [llength $wrong] > 0 || [llength $macros] != 8] \
  "[llength $macros] memories, [llength $wrong] misplaced or misturned"
foreach line $wrong {
  puts "  $line"
}

# Every memory signal pin holds a track of its layer across the preferred
# direction, so that a wire on the track lies wholly on the pin. A memory
# moved off the track grid has its pins between tracks, where the router
# found no access.
proc tracks_of { layer direction } {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if { $grid == "NULL" } {
    return {}
  }
  return [lsort -integer -unique [expr { $direction == "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX] }]]
}

# whether a sorted list holds a value from low to high
proc holds_between { values low high } {
  set first 0
  set last [expr [llength $values] - 1]
  while { $first <= $last } {
    set middle [expr ($first + $last) / 2]
    set value [lindex $values $middle]
    if { $value < $low } {
      set first [expr $middle + 1]
    } elseif { $value > $high } {
      set last [expr $middle - 1]
    } else {
      return 1
    }
  }
  return 0
}

# a master's box placed in an instance's orientation
proc placed_box { macro box } {
  set bounds [$macro getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$macro getOrient] {
    R0 { return [list [expr [$bounds xMin] + $x0] [expr [$bounds yMin] + $y0] [expr [$bounds xMin] + $x1] [expr [$bounds yMin] + $y1]] }
    MY { return [list [expr [$bounds xMax] - $x1] [expr [$bounds yMin] + $y0] [expr [$bounds xMax] - $x0] [expr [$bounds yMin] + $y1]] }
    MX { return [list [expr [$bounds xMin] + $x0] [expr [$bounds yMax] - $y1] [expr [$bounds xMin] + $x1] [expr [$bounds yMax] - $y0]] }
    R180 { return [list [expr [$bounds xMax] - $x1] [expr [$bounds yMax] - $y1] [expr [$bounds xMax] - $x0] [expr [$bounds yMax] - $y0]] }
  }
  return {}
}

set track_lists [dict create]
set pins_checked 0
set off_track {}
foreach macro $macros {
  foreach mterm [[$macro getMaster] getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    incr pins_checked
    set on_track 0
    set where ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
          continue
        }
        set placed [placed_box $macro $box]
        if { $placed == {} } {
          set where "[$macro getOrient] is not a supported orientation"
          continue
        }
        lassign $placed x0 y0 x1 y1
        set direction [$layer getDirection]
        set key "[$layer getName] $direction"
        if { ![dict exists $track_lists $key] } {
          dict set track_lists $key [tracks_of $layer $direction]
        }
        set half [expr [$layer getWidth] / 2]
        if { $direction == "HORIZONTAL" } {
          set low [expr $y0 + $half]
          set high [expr $y1 - $half]
        } else {
          set low [expr $x0 + $half]
          set high [expr $x1 - $half]
        }
        if { [holds_between [dict get $track_lists $key] $low $high] } {
          set on_track 1
        } else {
          set where [format "%s %s at %.3f %.3f, no %s track across it" [$layer getName] \
            [string tolower $direction] [um $x0] [um $y0] [$layer getName]]
        }
      }
    }
    if { !$on_track } {
      lappend off_track "[$macro getName]/[$mterm getName]: $where"
    }
  }
}
verdict tracks [expr [llength $off_track] > 0 || $pins_checked == 0] \
  "[expr $pins_checked - [llength $off_track]] of $pins_checked memory signal pins on a track of their layer"
foreach line [lrange $off_track 0 9] {
  puts "  $line"
}

# signal pins on the north edge on the pin layer, clk at its centre
set stray_pins {}
set clock_offset 1e9
foreach port [$block getBTerms] {
  if { [$port getSigType] != "SIGNAL" } {
    continue
  }
  set placed 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set placed 1
      if { [[$box getTechLayer] getName] != $pin_layer || [$box yMax] != [$die yMax] } {
        lappend stray_pins "[$port getName] on [[$box getTechLayer] getName] at\
          [format "%.2f %.2f" [um [$box xMin]] [um [$box yMin]]]"
      }
      if { [$port getName] == "clk" } {
        set clock_offset [expr abs(([$box xMin] + [$box xMax]) - ([$die xMin] + [$die xMax])) / 2.0 / [$tech getDbUnitsPerMicron]]
      }
    }
  }
  if { !$placed } {
    lappend stray_pins "[$port getName] is not placed"
  }
}
verdict pins [expr [llength $stray_pins] > 0 || $clock_offset > 1.0] \
  [format "%d pins off the north edge or off %s, clk %.2f um from the centre" \
    [llength $stray_pins] $pin_layer $clock_offset]
foreach line [lrange $stray_pins 0 9] {
  puts "  $line"
}

# routing layers, M6 corridors and the grid's top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set routing_problems {}
if { [$block getMaxRoutingLayer] != $top_level } {
  lappend routing_problems "signal routing stops at level [$block getMaxRoutingLayer], not $top_layer"
}
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == $top_layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
    lappend corridors [list [$box yMin] [$box yMax]]
  }
}
set blocked 0
foreach corridor $corridors {
  set blocked [expr $blocked + [lindex $corridor 1] - [lindex $corridor 0]]
}
set share [expr double($blocked) / [$die dy]]
if { $share < $corridor_share - 0.001 } {
  lappend routing_problems [format "corridors take %.1f%% of the M6 tracks" [expr 100 * $share]]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if { $level > $top_level } {
        lappend routing_problems "[$net getName] has a shape on [[$box getTechLayer] getName]"
      }
      if { [[$box getTechLayer] getName] == $top_layer } {
        foreach corridor $corridors {
          if { [$box yMax] > [lindex $corridor 0] && [$box yMin] < [lindex $corridor 1] } {
            lappend routing_problems "[$net getName] strap in a corridor at [format %.2f [um [$box yMin]]]"
          }
        }
      }
    }
  }
}
verdict routing [expr [llength $routing_problems] > 0] \
  [format "signals up to %s, %d corridors on %s holding %.1f%% of its tracks" \
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] [llength $corridors] $top_layer [expr 100 * $share]]
foreach line [lrange $routing_problems 0 9] {
  puts "  $line"
}

# scan: every flop a scan flop
set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [string match SDF* $name] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|ASYNC)} $name] } {
    lappend plain_flops "[$inst getName] ($name)"
  }
}
verdict scan [expr [llength $plain_flops] > 0 || $scan_flops == 0] \
  "$scan_flops scan flops, [llength $plain_flops] flops without scan"
foreach line [lrange $plain_flops 0 9] {
  puts "  $line"
}

if { $failures > 0 } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
