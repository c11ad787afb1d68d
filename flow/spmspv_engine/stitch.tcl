source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] registers.tcl]

set plan [engine::derive]
set block [ord::get_db_block]

# scan flops below a clock net, through the clock gates
proc engine::scan_flops_on { net } {
  set flops {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend flops $inst
    } elseif { [string match ICG* $master] } {
      lappend flops {*}[engine::scan_flops_on [[$inst findITerm GCLK] getNet]]
    } elseif { [string match BUF* $master] } {
      lappend flops {*}[engine::scan_flops_on [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

# Drop the buffers that drove a port before it was moved to the chain.
proc engine::remove_dead_buffers { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "NULL" || [[$driver getMaster] isBlock] } {
      return
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|TIE)} $master] } {
      return
    }
    set input "NULL"
    if { [string match BUF* $master] } {
      set input [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Chain units in order from east to west, since every scan port is on the
# west edge. A synchronizer's first stage travels with its second stage
# right behind it, so that no chain ends on it and its output feeds only
# the second stage.
proc engine::units { flops } {
  set members [dict create]
  foreach inst $flops {
    dict set members [$inst getName] $inst
  }
  set units {}
  dict for {name inst} $members {
    if { [regsub {_sync\.q} $name {_sync.meta} first_stage] && [dict exists $members $first_stage] } {
      continue
    }
    set unit [list $inst]
    if { [regsub {_sync\.meta} $name {_sync.q} second_stage] && [dict exists $members $second_stage] } {
      lappend unit [dict get $members $second_stage]
    }
    lassign [engine::centre $inst] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

# A chain takes the registers of the facing and port branches first, east
# to west, and then the spine's own. The tree delays the first onto the
# tiles' registers, after the spine's, so a hop between two branches then
# launches late and captures early. Stitched by place alone, 270 hold
# buffers sat on hops from the spine into a facing branch.
proc engine::branch_rank { inst } {
  variable kinds
  set clock_net [[$inst findITerm CLK] getNet]
  set sink $inst
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      set sink [$iterm getInst]
    }
  }
  return [expr { [engine::sink_kind $sink $kinds] == "spine" ? 1 : 0 }]
}

proc engine::flatten { units } {
  set ranked {}
  foreach unit $units {
    lappend ranked [list [lindex $unit 0] [engine::branch_rank [lindex $unit 2 0]] [lindex $unit 2]]
  }
  set flops {}
  foreach unit [lsort -integer -index 1 [lsort -integer -decreasing -index 0 $ranked]] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# one segment: from_net feeds the first flop, the last flop drives the port
proc engine::stitch { from_net flops port_name } {
  set block [ord::get_db_block]
  set previous $from_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if { [string match *_sync.meta* [[lindex $flops end] getName]] } {
    utl::error FLW 811 "scan: $port_name would end on a synchronizer's first stage"
  }
  set port [$block findBTerm $port_name]
  set old_net [$port getNet]
  $port disconnect
  if { [llength [$previous getBTerms]] > 0 } {
    # a flop that already drives a port feeds this one through a buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_port_$port_name]
    set port_net [odb::dbNet_create $block scan_port_net_$port_name]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[engine::centre [lindex $flops end]]
    $buffer setPlacementStatus PLACED
    set previous $port_net
  }
  $port connect $previous
  engine::remove_dead_buffers $old_net
}

# core flops to the eight chains: each column's chains take the flops
# nearest that column, split at their middle row between the south tile's
# chain and the north tile's
set engine::kinds [engine::register_kinds]
set core_flops [engine::scan_flops_on [engine::net_of u_pll clk_out]]
set apb_flops [engine::scan_flops_on [[$block findBTerm pclk] getNet]]

set column_x {}
for { set column 0 } { $column < 4 } { incr column } {
  lassign [engine::tile_location [expr { 2 * $column }]] x
  lappend column_x [ord::microns_to_dbu [expr { $x + [dict get $plan tile_w] / 2.0 }]]
}
set by_column [dict create 0 {} 1 {} 2 {} 3 {}]
foreach unit [engine::units $core_flops] {
  set x [lindex $unit 0]
  set nearest 0
  for { set column 1 } { $column < 4 } { incr column } {
    if { abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest]) } {
      set nearest $column
    }
  }
  dict lappend by_column $nearest $unit
}

# The chain list for the shift simulation counts each tile's four chains
# from the tile's own list. Every flop inverts, since SDFH has only QN.
set tile_length 0
if { [file exists $::env(ENGINE_TILE_CHAINS)] } {
  set file [open $::env(ENGINE_TILE_CHAINS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^chain \d+ length (\d+)} $line -> length] } {
      incr tile_length $length
    }
  }
  close $file
} else {
  utl::warn FLW 812 "scan: no chain list of the tile at $::env(ENGINE_TILE_CHAINS), so none is written"
}
set chain_lines [dict create]

set tile_names [engine::instances_of spmspv_tile]
dict for {column units} $by_column {
  set units [lsort -integer -index 1 $units]
  set half [expr { [llength $units] / 2 }]
  foreach chain [list [expr { 2 * $column }] [expr { 2 * $column + 1 }]] part [list [lrange $units 0 [expr { $half - 1 }]] [lrange $units $half end]] {
    set flops [engine::flatten $part]
    set tile_name [lindex $tile_names $chain]
    engine::stitch [engine::net_of $tile_name {scan_out[3]}] $flops "scan_out\[$chain\]"
    puts "engine scan: chain $chain through $tile_name and [llength $flops] top flops"
    set length [expr { $tile_length + [llength $flops] }]
    dict set chain_lines $chain [concat [list "chain $chain length $length inverting [expr { $length % 2 }]" \
      "  $tile_name: $tile_length flops in its four chains"] [lmap inst $flops { string cat "  " [$inst getName] }]]
  }
}

# chain 8: the apb domain
set flops [engine::flatten [engine::units $apb_flops]]
set scan_input [[$block findBTerm {scan_in[8]}] getNet]
if { $scan_input == "NULL" } {
  set scan_input [odb::dbNet_create $block {scan_in[8]}]
  [$block findBTerm {scan_in[8]}] connect $scan_input
}
engine::stitch $scan_input $flops {scan_out[8]}
puts "engine scan: chain 8 through [llength $flops] apb flops"
set length [llength $flops]
dict set chain_lines 8 [concat [list "chain 8 length $length inverting [expr { $length % 2 }]"] \
  [lmap inst $flops { string cat "  " [$inst getName] }]]
if { $tile_length > 0 } {
  set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach chain [lsort -integer [dict keys $chain_lines]] {
    puts $file [join [dict get $chain_lines $chain] "\n"]
  }
  close $file
}

# scan_en tree
# Loads are split in two along the longer side of their box until a group
# has at most 32, and each group gets a buffer at its centre. The buffers
# are grouped the same way, level by level, up to one driver at the port.
proc engine::split { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set x_span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set y_span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $x_span >= $y_span ? 0 : 1 }]
  set sorted [lsort -integer -index $index $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [engine::split [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
                 [engine::split [lrange $sorted $half end] $limit]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if { ![$iterm isOutputSignal] } {
    lassign [engine::centre [$iterm getInst]] x y
    lappend loads [list $x $y $iterm]
  }
}
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set level 0
set tree_buffers {}
while { [llength $loads] > 1 } {
  set next {}
  set index 0
  foreach group [engine::split $loads 32] {
    set name scan_en_tree_${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "engine scan: scan_en level $level, [llength $next] buffers"
  set loads $next
  incr level
}
# Global placement removes every buffer that is free to go before it starts,
# and took this tree with it (265 buffers); the repairs then buffered the
# whole scan_en net again, with 200 um wires at 0.67 ns of slew.
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}

# A net that keeps a port's name after the port has moved to another net
# (each scan_out[k] net from synthesis now runs from tile k into the top
# chain) is renamed, or a netlist written from the DEF joins it to the port
# and gives the port two drivers.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net != "NULL" && $net != [$bterm getNet] } {
    $net rename "[string map {[ _ ] _} [$bterm getName]]chain"
    incr renamed
  }
}
puts "engine scan: $renamed nets renamed apart from the ports they no longer reach"
