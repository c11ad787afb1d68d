source [file join [file dirname [info script]] outline.tcl]

set plan [engine::derive]
set block [ord::get_db_block]

# tiles
set tiles [engine::instances_of spmspv_tile]
if { [llength $tiles] != 8 } {
  utl::error FLW 803 "expected 8 spmspv_tile instances, found [llength $tiles]"
}
# Without -exact the macro placer moves each tile to the nearest spot where
# its pins lie on the routing tracks, which for the mirrored north row is not
# the derived one: there one pin had no access point.
set index 0
foreach name $tiles {
  lassign [engine::tile_location $index] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "engine tiles: %s %s at %.3f %.3f, %.3f %.3f from the outline" $name $orientation \
    [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] \
    [expr { [ord::dbu_to_microns $placed_x] - $x }] [expr { [ord::dbu_to_microns $placed_y] - $y }]]
  incr index
}

# pll
set plls [engine::instances_of core_pll]
if { [llength $plls] != 1 } {
  utl::error FLW 804 "expected one core_pll instance, found [llength $plls]"
}
set pll_name [lindex $plls 0]
place_macro -macro_name $pll_name \
  -location [list [dict get $plan pll_x] [dict get $plan pll_y]] -orientation R0 -exact
set pll [$block findInst $pll_name]
$pll setPlacementStatus FIRM

# Rows are cut here rather than by the tap step, so that no piece shorter
# than a tap needs (the channels, the gap beside the pll) is left behind.
proc engine::cut_rows { box } {
  variable min_row
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if { [$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    set site_w [$site getWidth]
    set min_sites [expr { int(ceil([ord::microns_to_dbu $min_row] / double($site_w))) }]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$bounds xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x0 - $row_x) / $site_w }]
    if { $west_sites >= $min_sites } {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_w
    }
    set east_x [expr { $row_x + int(ceil(double($x1 - $row_x) / $site_w)) * $site_w }]
    set east_sites [expr { ($row_end - $east_x) / $site_w }]
    if { $east_sites >= $min_sites } {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_w
    }
  }
}

# pll keep-out: no cells, no rows
lassign [dict get $plan keepout] keep_x0 keep_y0 keep_x1 keep_y1
set keep_box [list [ord::microns_to_dbu $keep_x0] [ord::microns_to_dbu $keep_y0] \
                   [ord::microns_to_dbu $keep_x1] [ord::microns_to_dbu $keep_y1]]
odb::dbBlockage_create $block {*}$keep_box
engine::cut_rows $keep_box

# tiles: rows stop half a channel short of each side
# The spine's outer rows go too, because their rails would lie on the
# tile's edge and short to its own rails there.
set half_gap [ord::microns_to_dbu [expr { [dict get $plan gap] / 2.0 }]]
foreach name $tiles {
  set box [[$block findInst $name] getBBox]
  engine::cut_rows [list [expr { [$box xMin] - $half_gap }] [expr { [$box yMin] - 1 }] \
                         [expr { [$box xMax] + $half_gap }] [expr { [$box yMax] + 1 }]]
}

# The rows on the south and north die edges go as well. A row's rails and
# their via stacks reach half a rail past it, so past the die, and the core
# cannot shrink instead, since the tiles stand flush with those edges.
set die [$block getDieArea]
set edge_rows 0
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if { [$bounds yMin] <= [$die yMin] || [$bounds yMax] >= [$die yMax] } {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "engine macros: $edge_rows rows on the south and north die edges removed"

# pin access: a strip from each signal pin straight out to the keep-out edge, on the pin's own layer
set pll_box [$pll getBBox]
set margin [ord::microns_to_dbu 0.1]
set openings [dict create]
foreach iterm [$pll getITerms] {
  if { [$iterm getSigType] in {POWER GROUND} } {
    continue
  }
  set mterm [$iterm getMTerm]
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  set pin [$iterm getBBox]
  set px0 [expr { [$pin xMin] - $margin }]
  set py0 [expr { [$pin yMin] - $margin }]
  set px1 [expr { [$pin xMax] + $margin }]
  set py1 [expr { [$pin yMax] + $margin }]
  set to_east [expr { [$pll_box xMax] - [$pin xMax] }]
  set to_west [expr { [$pin xMin] - [$pll_box xMin] }]
  set to_north [expr { [$pll_box yMax] - [$pin yMax] }]
  set to_south [expr { [$pin yMin] - [$pll_box yMin] }]
  set nearest [lindex [lsort -integer [list $to_east $to_west $to_north $to_south]] 0]
  if { $nearest == $to_east } {
    set strip [list $px0 $py0 [lindex $keep_box 2] $py1]
  } elseif { $nearest == $to_west } {
    set strip [list [lindex $keep_box 0] $py0 $px1 $py1]
  } elseif { $nearest == $to_north } {
    set strip [list $px0 $py0 $px1 [lindex $keep_box 3]]
  } else {
    set strip [list $px0 [lindex $keep_box 1] $px1 $py1]
  }
  dict lappend openings [$layer getName] $strip
}

# routing blockage on every layer over the pll and its halo
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set pieces [list $keep_box]
  if { [dict exists $openings [$layer getName]] } {
    foreach strip [dict get $openings [$layer getName]] {
      set cut_pieces {}
      foreach piece $pieces {
        lappend cut_pieces {*}[engine::subtract $piece $strip]
      }
      set pieces $cut_pieces
    }
  }
  foreach piece $pieces {
    odb::dbObstruction_create $block $layer {*}$piece
  }
}

puts [format "engine macros: %d tiles, %s, keep-out %.3f %.3f %.3f %.3f" [llength $tiles] $pll_name {*}[dict get $plan keepout]]
