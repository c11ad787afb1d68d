# The tile's south edge abuts the south edge of a tile in the next engine, so
# no supply shape may come closer to it than half the deck's spacing of its
# layer. The memories' own M5 straps run over their halo down to the die, and
# pdngen draws a supply pin where each meets it: the straps are cut back to
# that clearance, on the layer's width grid, and those pins go.
source [file join [file dirname [info script]] .. common edge_rules.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set rules {M1 M1.S.4-5 M2 M2.S.4-5 M3 M3.S.4-5 M4 M4.S.1 M5 M5.S.2 M6 M6.S.1}
set limits [dict create]
foreach {layer rule} $rules {
  set clearance [ord::microns_to_dbu [edge_clearance $rule]]
  set grid [[[ord::get_db_tech] findLayer $layer] getWidth]
  dict set limits $layer [expr { [$die yMin] + $clearance }]
  dict set ends $layer [expr { [$die yMin] + int(ceil(double($clearance) / $grid)) * $grid }]
}

set cut 0
set misplaced {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          if { [dict exists $limits $layer] && [$box yMin] < [dict get $limits $layer] } {
            lappend misplaced "via to $layer of [$net getName] at [ord::dbu_to_microns [$box yMin]]"
          }
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { ![dict exists $limits $layer] || [$box yMin] >= [dict get $limits $layer] } {
        continue
      }
      set end [dict get $ends $layer]
      if { [$box getDY] <= [$box getDX] || [$box yMax] <= $end } {
        lappend misplaced "$layer of [$net getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
        continue
      }
      set shape [$box getWireShapeType]
      set corners [list [$box xMin] $end [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] {*}$corners $shape
      incr cut
    }
  }
}
if { [llength $misplaced] > 0 } {
  utl::error FLW 961 "south edge: [llength $misplaced] supply shapes inside the clearance that a cut cannot mend,\
    first [lindex $misplaced 0]"
}

set removed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getNet] == "NULL" || [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set kept {}
    set inside 0
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [dict exists $limits $layer] && [$box yMin] < [dict get $limits $layer] } {
        incr inside
      } else {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { $inside == 0 } {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    if { [llength $kept] > 0 } {
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus $status
    }
    incr removed $inside
  }
}
utl::info FLW 962 "south edge: $cut supply straps cut back to the clearance, $removed supply pin shapes removed"
