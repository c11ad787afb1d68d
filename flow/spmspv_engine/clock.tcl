source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

set plan [engine::derive]
set block [ord::get_db_block]
set spine_y [expr { ([dict get $plan tile_h] + [dict get $plan spine_y1]) / 2.0 }]

# column centres, east to west, and the points where the trunk splits
set column_x {}
for { set column 0 } { $column < 4 } { incr column } {
  lassign [engine::tile_location [expr { 2 * $column }]] x
  lappend column_x [expr { $x + [dict get $plan tile_w] / 2.0 }]
}
set middle_x [expr { ([lindex $column_x 1] + [lindex $column_x 2]) / 2.0 }]
set east_split_x [expr { ([lindex $column_x 0] + [lindex $column_x 1]) / 2.0 }]
set west_split_x [expr { ([lindex $column_x 2] + [lindex $column_x 3]) / 2.0 }]

# top sinks of the core clock, before the tree
set root_net [engine::net_of u_pll clk_out]
set sinks {}
set output_buffer "NULL"
foreach iterm [$root_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [engine::drives_port $inst clk_core_out] } {
    set output_buffer $inst
    continue
  }
  lappend sinks $iterm
}

# A clock gate with more than 160 registers is split into copies, each for
# a run of them along the spine. The snapshot copies' 640 registers behind
# one gate span 180 um, and their tree arrived 55 ps after that of the
# spine's plain registers even with the gate at their centre.
set gate_limit 160
set copies {}
foreach iterm $sinks {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set registers [engine::gated_registers $gate]
  set parts [expr { int(ceil([llength $registers] / double($gate_limit))) }]
  if { $parts < 2 } {
    continue
  }
  set along [lsort -integer -index 0 [lmap register $registers { list [lindex [engine::centre $register] 0] $register }]]
  set size [expr { int(ceil([llength $along] / double($parts))) }]
  set gated_net [[$gate findITerm GCLK] getNet]
  for { set part 1 } { $part < $parts } { incr part } {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$part"]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_$part"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach entry [lrange $along [expr { $part * $size }] [expr { ($part + 1) * $size - 1 }]] {
      set clock_pin [[lindex $entry 1] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    lappend copies [$copy findITerm CLK]
  }
  puts "engine clock: [$gate getName] split into $parts gates"
}
lappend sinks {*}$copies

# Each clock gate goes to the centre of its registers, where the tree behind
# it starts. The placer had put the snapshot copies' gate at the west end of
# its 640 registers, 180 um long, and their tree arrived 160 ps after the
# gate.
set kinds [engine::register_kinds]
foreach iterm $sinks {
  set gate [$iterm getInst]
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set registers [engine::gated_registers $gate]
  set x 0
  set y 0
  foreach register $registers {
    lassign [engine::centre $register] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  $gate setLocation [expr { $x / [llength $registers] }] [expr { $y / [llength $registers] }]
}

set groups [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [engine::centre $inst] x y
  set x [ord::dbu_to_microns $x]
  set column 0
  for { set candidate 1 } { $candidate < 4 } { incr candidate } {
    if { abs($x - [lindex $column_x $candidate]) < abs($x - [lindex $column_x $column]) } {
      set column $candidate
    }
  }
  set kind [engine::sink_kind $inst $kinds]
  if { $kind == "port" } {
    dict lappend groups port $iterm
  } else {
    dict lappend groups ${kind}_$column $iterm
  }
}

# trunk along the spine to the middle, then two splits to the four taps
# Each way out of a split takes a buffer of its own. One BUFx16f for both
# ways drove 80 um of wire to either side, which left 39 to 41 ps of slew at
# its output at SS on sign-off's extraction, and 49 ps on the wide trunk
# (clock-slew-2).
set trunk_x [expr { [lindex [dict get $plan keepout] 2] + 1.0 }]
set trunk_start [engine::clock_buffer $root_net $trunk_x $spine_y clk_trunk_0 $engine::trunk_buffer]
set trunk_end [engine::clock_wire $trunk_start $trunk_x $middle_x $spine_y clk_trunk 0]
set west_start [engine::clock_buffer $trunk_end $middle_x $spine_y clk_west_0 $engine::trunk_buffer]
set east_start [engine::clock_buffer $trunk_end $middle_x $spine_y clk_east_0 $engine::trunk_buffer]
set west_net [engine::clock_wire $west_start $middle_x $west_split_x $spine_y clk_west 0]
set east_net [engine::clock_wire $east_start $middle_x $east_split_x $spine_y clk_east 0]
set tap_nets {}
set tap_starts {}
foreach column {0 1 2 3} split_net [list $east_net $east_net $west_net $west_net] \
  split_x [list $east_split_x $east_split_x $west_split_x $west_split_x] {
  set tap_start [engine::clock_buffer $split_net $split_x $spine_y clk_tap_${column}_0 $engine::trunk_buffer]
  lappend tap_starts $tap_start
  lappend tap_nets [engine::clock_wire $tap_start $split_x [lindex $column_x $column] $spine_y clk_tap_$column]
}

# each tap: one driver for the two tiles' clk pins, and the register branches
set tile_names [engine::instances_of spmspv_tile]
set tree_nets {}
for { set column 0 } { $column < 4 } { incr column } {
  set tap_net [lindex $tap_nets $column]
  set x [lindex $column_x $column]
  set tile_net [engine::clock_buffer $tap_net $x $spine_y clk_tiles_$column $engine::tile_driver]
  foreach tile [lrange $tile_names [expr { 2 * $column }] [expr { 2 * $column + 1 }]] {
    set pin [[$block findInst $tile] findITerm clk]
    $pin disconnect
    $pin connect $tile_net
  }
  foreach kind {face spine} {
    if { [dict exists $groups ${kind}_$column] } {
      lappend tree_nets {*}[engine::branch $tap_net $x $spine_y clk_${kind}_$column [dict get $groups ${kind}_$column]]
    }
  }
}

# The east port registers take one branch from the east tap. clk_core_out
# leaves from that branch's root, ahead of the registers' tree, since as a
# leaf of the tree it came 55 ps after them, at the edge of its window; the
# tree's balancing then delays it onto their mean arrival.
# The branch has a tap driver of its own beside column 0's. On that driver
# its 80 um of wire put column 0's tiles 14 ps after the others at sign-off,
# which took as much from the skew and from the east inputs' hold.
set port_x [expr { [dict get $plan core_w] - [dict get $plan east] / 2.0 }]
set port_tap [engine::clock_buffer [lindex $tap_starts 0] [lindex $column_x 0] $spine_y clk_tap_0_2 $engine::trunk_buffer]
lappend tree_nets {*}[engine::branch $port_tap $port_x $spine_y clk_port [dict get $groups port]]
if { $output_buffer == "NULL" } {
  utl::error FLW 825 "no buffer drives clk_core_out"
}
set forward_pin [$output_buffer findITerm A]
$forward_pin disconnect
$forward_pin connect [$block findNet clk_port]

# the apb clock and the nets behind its clock gates
set pclk_net [[$block findBTerm pclk] getNet]
lappend tree_nets $pclk_net
foreach iterm [$pclk_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

set tree_nets [lmap net $tree_nets { $net getName }]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $engine::tree_buffers \
  -root_buf $engine::branch_buffer -apply_ndr root_only]
puts "engine clock: [llength $tree_nets] nets for the tree builder"
