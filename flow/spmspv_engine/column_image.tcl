# highlights and display controls are ignored without the GUI
if { ![gui::enabled] } {
  utl::error FLW 961 "column picture: run openroad with -gui"
}

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set column $::env(IMAGE_COLUMN)

# window over both tiles of the column, with the spine between them
set south [[$block findInst u_tile_[expr { 2 * $column }]] getBBox]
set north [[$block findInst u_tile_[expr { 2 * $column + 1 }]] getBBox]
set margin 4.0
set reach 25.0
set x0 [expr { [ord::dbu_to_microns [$south xMin]] - $margin }]
set x1 [expr { [ord::dbu_to_microns [$south xMax]] + $margin }]
set y0 [expr { [ord::dbu_to_microns [$south yMax]] - $reach }]
set y1 [expr { [ord::dbu_to_microns [$north yMin]] + $reach }]

# clock tree green, broadcast stages yellow, result stages magenta
set clock_group 0
set broadcast_group 1
set result_group 3

foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    gui::highlight_net [$net getName] $clock_group
  }
}

proc highlight_stage { inst group } {
  gui::highlight_inst [$inst getName] $group
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      gui::highlight_net [[$iterm getNet] getName] $group
    }
  }
}

# The broadcast keeps one copy of its last stage for each column (bc_data
# bits 32c to 32c+31, bc_valid and bc_swap bit c), and the merge one output
# queue for each tile.
set tiles [list [expr { 2 * $column }] [expr { 2 * $column + 1 }]]
set counts [dict create clock 0 broadcast 0 result 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clk_* $name] || [string match clkbuf_* $name] } {
    gui::highlight_inst $name $clock_group
    dict incr counts clock
  } elseif { [regexp {^u_vector_broadcast\.bc_(data|valid|swap)\\?\[([0-9]+)} $name -> field bit] } {
    set copy [expr { $field == "data" ? $bit / 32 : $bit }]
    if { $copy == $column } {
      highlight_stage $inst $broadcast_group
      dict incr counts broadcast
    }
  } elseif { [regexp {^u_merge\.g_queue\\?\[([0-9]+)} $name -> tile] && $tile in $tiles } {
    highlight_stage $inst $result_group
    dict incr counts result
  }
}
dict for {kind count} $counts {
  if { $count == 0 } {
    utl::error FLW 962 "column picture: no $kind instances found"
  }
}
puts "column picture: column $column, [dict get $counts clock] clock buffers,\
  [dict get $counts broadcast] broadcast and [dict get $counts result] result stage registers"

# Signal wires are left out, so that the free M6 corridors show between the
# tile's blockage bands; the top's supply mesh on M8 and M9 would cover all.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
save_image -area [list $x0 $y0 $x1 $y1] -width 1520 $::env(IMAGE_FILE)
