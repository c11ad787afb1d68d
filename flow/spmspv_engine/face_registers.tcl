# Facing registers beside their tile pins. The tile's 250 ps on the top's
# side cover a register's clock to output and a short repeated wire, but the
# placer leaves a register wherever its other paths pull it, and a register
# of column 3's copy of the load data stood by column 1, 350 um from its pins.
# A register or clock gate whose tile pins all lie in one column is moved
# along the spine to within face_reach of their mean x after the first
# global placement, and held there (FIRM) through the second one, because
# the scan chains are stitched by location in between. Moved after the
# second one, they left the chains' hops 100 um long. Registers that face
# several columns stay where they are.
source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] registers.tcl]

set block [ord::get_db_block]
set face_reach 60.0

# tile pins of each facing cell, with the pin's x
set pins_of [dict create]
set columns_of [dict create]
foreach tile [engine::instances_of spmspv_tile] {
  set column [expr { [string range $tile [string last _ $tile]+1 end] / 2 }]
  set inst [$block findInst $tile]
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set name [get_full_name $pin]
    if { [string match */scan_* $name] || [string match */clk $name] } {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      set cells [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach cell_name [engine::leaf_names $cells] {
      set cell [$block findInst $cell_name]
      if { [$cell isBlock] || [$cell getPlacementStatus] in {LOCKED COVER} } {
        continue
      }
      dict lappend pins_of $cell_name [ord::dbu_to_microns $x]
      dict set columns_of $cell_name $column 1
    }
  }
}

if { $::engine_face_step == "release" } {
  set released 0
  dict for {name xs} $pins_of {
    set cell [$block findInst $name]
    if { [$cell getPlacementStatus] == "FIRM" } {
      $cell setPlacementStatus PLACED
      incr released
    }
  }
  puts "engine face registers: $released cells free again"
  return
}

# A moved cell also stays inside its column, clear of the boundary that
# the tree's branches take by the legalizer's few microns, so that it is
# clocked from its own column's branch. Moved 60 um past the pins' mean
# alone, 110 of column 3's ld_data registers stood on column 2's side and
# were clocked from clk_face_2.
set boundary_clearance 4.0
set moved 0
set shared 0
set distance 0.0
dict for {name xs} $pins_of {
  if { [dict size [dict get $columns_of $name]] > 1 } {
    incr shared
    continue
  }
  set cell [$block findInst $name]
  set target [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  lassign [$cell getLocation] x y
  set width [ord::dbu_to_microns [[$cell getMaster] getWidth]]
  set centre [expr { [ord::dbu_to_microns $x] + $width / 2.0 }]
  set offset [expr { $centre - $target }]
  lassign [engine::column_bounds [lindex [dict keys [dict get $columns_of $name]] 0]] low high
  set low [expr { $low + $boundary_clearance + $width / 2.0 }]
  set high [expr { $high - $boundary_clearance - $width / 2.0 }]
  if { abs($offset) <= $face_reach && $centre >= $low && $centre <= $high } {
    $cell setPlacementStatus FIRM
    continue
  }
  set new_centre $centre
  if { abs($offset) > $face_reach } {
    set new_centre [expr { $target + ($offset > 0 ? $face_reach : -$face_reach) }]
  }
  set new_centre [expr { min(max($new_centre, $low), $high) }]
  $cell setLocation [ord::microns_to_dbu [expr { $new_centre - $width / 2.0 }]] $y
  $cell setPlacementStatus FIRM
  set distance [expr { $distance + abs($new_centre - $centre) }]
  incr moved
}
puts [format "engine face registers: %d of %d cells moved to within %.0f um of their tile pins and inside their column, %.0f um in all, %d face several columns" \
  $moved [dict size $pins_of] $face_reach $distance $shared]
