source [file join [file dirname [info script]] outline.tcl]

set plan [engine::derive]
set block [ord::get_db_block]

proc engine::fence { name boxes cells } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "engine strips: $name holds [llength $cells] cells"
}

proc engine::standard_cells { cells } {
  set kept {}
  foreach cell $cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if { $inst != "NULL" && ![[$inst getMaster] isBlock] } {
      lappend kept $cell
    }
  }
  return $kept
}

# west strip: the apb domain with its synchronizers, round the pll keep-out
# The core reset synchronizer stays free, since its output reaches the east
# port registers within one core cycle.
set west_cells [engine::standard_cells [all_registers -clock clk_apb]]
lassign [dict get $plan keepout] keep_x0 keep_y0 keep_x1 keep_y1
set west [dict get $plan west]
set top [dict get $plan core_h]
engine::fence engine_west [list \
  [list 0 0 $west $keep_y0] \
  [list $keep_x1 $keep_y0 $west $keep_y1] \
  [list 0 $keep_y1 $west $top]] $west_cells

# east strip: the first and last registers of the east ports
set east_inputs [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
set east_outputs [get_ports {mat_ready vec_ready res_valid res_data[*]}]
set east_cells [concat [get_fanout -from $east_inputs -endpoints_only -only_cells] \
                       [get_fanin -to $east_outputs -startpoints_only -only_cells]]
set port_cells {}
foreach cell [engine::standard_cells [lsort -unique $east_cells]] {
  if { $cell ni $west_cells } {
    lappend port_cells $cell
  }
}
set core_w [dict get $plan core_w]
engine::fence engine_east \
  [list [list [expr { $core_w - [dict get $plan east] }] [dict get $plan east_y0] $core_w [dict get $plan east_y1]]] $port_cells

# East strip beyond the port band: no cells. It is a pocket between the
# tile and the die edge, so every net from there crossed the band or the
# tile's corridors, and global routing overflowed at its mouth.
set strip_x0 [ord::microns_to_dbu [expr { $core_w - [dict get $plan east] }]]
set strip_x1 [ord::microns_to_dbu $core_w]
# The blockages are soft, since the strip's taps stand under them.
foreach {y0 y1} [list 0 [dict get $plan east_y0] [dict get $plan east_y1] $top] {
  set blockage [odb::dbBlockage_create $block $strip_x0 [ord::microns_to_dbu $y0] $strip_x1 [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# Column fences in the spine. Every register that faces the tiles of one
# column stays under that column, so that its wire to the tile pins is no
# longer than one tile edge and the tree clocks it from that column's facing
# branch. Left free, the placer pulled them towards the east ports, up to
# three columns away. A register that faces tiles of several columns gets no
# fence.
source [file join [file dirname [info script]] registers.tcl]
set kinds [engine::register_kinds]
set columns_faced [dict create]
set cells [dict create]
foreach tile [engine::instances_of spmspv_tile] {
  set column [expr { [string range $tile [string last _ $tile]+1 end] / 2 }]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells $tile]] {
    set name [get_full_name $pin]
    if { [string match */scan_* $name] || [string match */clk $name] } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach cell [engine::standard_cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                                               [get_fanout -from $outputs -endpoints_only -only_cells]]] {
    set inst [sta::sta_to_db_inst $cell]
    dict set columns_faced [$inst getName] $column 1
    dict set cells [$inst getName] $cell
  }
}
set column_cells [dict create 0 {} 1 {} 2 {} 3 {}]
set shared 0
dict for {name columns} $columns_faced {
  if { ![dict exists $kinds $name] || [dict get $kinds $name] != "face" } {
    continue
  }
  if { [[$block findInst $name] getGroup] != "NULL" } {
    continue
  }
  if { [dict size $columns] > 1 } {
    incr shared
    continue
  }
  dict lappend column_cells [lindex [dict keys $columns] 0] [dict get $cells $name]
}

# The placer keeps every other cell out of a region, so a fence takes only
# the rows at both edges of the spine, beside the tile pins. Past the rows
# under the tiles' halo, five rows on each side hold a column's 555
# registers (about 200 um2) at about half, and the 19 rows between stay free
# for the rest of the spine and the clock trunk.
set row_h [dict get $plan row_h]
set halo_rows [expr { int(ceil([lindex $::env(MACRO_PLACE_HALO) 1] / $row_h - 1e-6)) }]
set band [expr { ($halo_rows + 5) * $row_h }]
set spine_y0 [dict get $plan spine_y0]
set spine_y1 [dict get $plan spine_y1]
for { set column 0 } { $column < 4 } { incr column } {
  lassign [engine::tile_location [expr { 2 * $column }]] x0
  set x1 [expr { $x0 + [dict get $plan tile_w] }]
  engine::fence engine_column_$column [list \
    [list $x0 $spine_y0 $x1 [expr { $spine_y0 + $band }]] \
    [list $x0 [expr { $spine_y1 - $band }] $x1 $spine_y1]] [dict get $column_cells $column]
}
puts "engine strips: $shared facing registers serve several columns and stay free"
