foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set column $::env(IMAGE_COLUMN)
set tiles [list [expr { 2 * $column }] [expr { 2 * $column + 1 }]]
set south_tile [$block findInst u_tile_[lindex $tiles 0]]
set north_tile [$block findInst u_tile_[lindex $tiles 1]]
if { $south_tile == "NULL" || $north_tile == "NULL" } {
  utl::error FLW 963 "column picture: no tiles u_tile_[join $tiles " and u_tile_"] in column $column"
}

# window over both tiles of the column, with the spine between them
set south [$south_tile getBBox]
set north [$north_tile getBBox]
set margin 4.0
set reach 25.0
set x0 [expr { [ord::dbu_to_microns [$south xMin]] - $margin }]
set x1 [expr { [ord::dbu_to_microns [$south xMax]] + $margin }]
set y0 [expr { [ord::dbu_to_microns [$south yMax]] - $reach }]
set y1 [expr { [ord::dbu_to_microns [$north yMin]] + $reach }]

# highlight list for the drawing step
set out [open $::env(IMAGE_HIGHLIGHTS) w]
puts $out "window $x0 $y0 $x1 $y1"

set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    puts $out "clock net [$net getName]"
    incr clock_nets
  }
}

proc write_stage { out kind inst } {
  puts $out "$kind inst [$inst getName]"
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      puts $out "$kind net [[$iterm getNet] getName]"
    }
  }
}

# The broadcast keeps one copy of its last stage for each column (bc_data
# bits 32c to 32c+31, bc_valid and bc_swap bit c), and the merge one output
# queue for each tile.
set counts [dict create clock 0 broadcast 0 result 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clk_* $name] || [string match clkbuf_* $name] } {
    puts $out "clock inst $name"
    dict incr counts clock
  } elseif { [regexp {^u_vector_broadcast\.bc_(data|valid|swap)\\?\[([0-9]+)} $name -> field bit] } {
    set copy [expr { $field == "data" ? $bit / 32 : $bit }]
    if { $copy == $column } {
      write_stage $out broadcast $inst
      dict incr counts broadcast
    }
  } elseif { [regexp {^u_merge\.g_queue\\?\[([0-9]+)} $name -> tile] && $tile in $tiles } {
    write_stage $out result $inst
    dict incr counts result
  }
}
close $out

if { $clock_nets == 0 } {
  file delete $::env(IMAGE_HIGHLIGHTS)
  utl::error FLW 964 "column picture: no clock nets found"
}
dict for {kind count} $counts {
  if { $count == 0 } {
    file delete $::env(IMAGE_HIGHLIGHTS)
    utl::error FLW 962 "column picture: no $kind instances found"
  }
}
puts "column picture: column $column, $clock_nets clock nets, [dict get $counts clock] clock buffers,\
  [dict get $counts broadcast] broadcast and [dict get $counts result] result stage registers"
