set block [ord::get_db_block]
foreach blockage $engine::ring {
  odb::dbObstruction_destroy $blockage
}
foreach blockage $engine::lifted {
  odb::dbObstruction_create $block {*}$blockage
}

# The core grid's edge is the outer edge of its M1 and M2 rails, which run
# half a rail past the die, and the straps above follow it: an M9 strap at
# the west end reached 9 nm below the die, which the router marks. Straps
# from M5 up are cut back to the die.
set die [$block getDieArea]
set trimmed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getRoutingLevel] < 5 } {
        continue
      }
      set x0 [expr { max([$box xMin], [$die xMin]) }]
      set y0 [expr { max([$box yMin], [$die yMin]) }]
      set x1 [expr { min([$box xMax], [$die xMax]) }]
      set y1 [expr { min([$box yMax], [$die yMax]) }]
      if { $x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax] } {
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
        incr trimmed
      }
    }
  }
}
# so are the supply pins drawn on them at the die edge
foreach bterm [$block getBTerms] {
  if { [$bterm getNet] == "NULL" || [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    set outside 0
    foreach box [$bpin getBoxes] {
      set x0 [expr { max([$box xMin], [$die xMin]) }]
      set y0 [expr { max([$box yMin], [$die yMin]) }]
      set x1 [expr { min([$box xMax], [$die xMax]) }]
      set y1 [expr { min([$box yMax], [$die yMax]) }]
      if { $x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax] } {
        incr outside
      }
      lappend shapes [list [$box getTechLayer] $x0 $y0 $x1 $y1]
    }
    if { $outside == 0 } {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
    incr trimmed $outside
  }
}
puts "engine grid: $trimmed straps and pins cut back to the die"
