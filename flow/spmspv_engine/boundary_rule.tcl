source [file join [file dirname [info script]] boundary.tcl]

set plan [engine::derive]
set block [ord::get_db_block]
set reach_limit $::env(ENGINE_BOUNDARY_REACH)
set spacing_limit $::env(ENGINE_BOUNDARY_SPACING)
set near $::env(ENGINE_BOUNDARY_NEAR)
set repeater_cell $::env(ENGINE_BOUNDARY_REPEATER)

# Moves and repeaters aim inside each limit, since legalization in the
# crowded spine moves cells by a few um.
set reach_aim [expr { $reach_limit - 2 * $near }]
set spacing_aim [expr { 0.9 * $spacing_limit }]
set engine::spine_low [expr { [dict get $plan spine_y0] + [dict get $plan row_h] }]
set engine::spine_high [expr { [dict get $plan spine_y1] - [dict get $plan row_h] }]

proc engine::spine_y { y } {
  variable spine_low
  variable spine_high
  return [expr { min(max($y, $spine_low), $spine_high) }]
}

# The way along the spine from a to b: to the spine row at y, along it,
# then to b. Tile pins sit on the spine's edges and the strips lie at its
# ends, so the way never crosses a tile.
proc engine::way { a b y } {
  return [list $a [list [lindex $a 0] $y] [list [lindex $b 0] $y] $b]
}

proc engine::way_length { points } {
  set length 0.0
  foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
    set length [expr { $length + [engine::manhattan $p $q] }]
  }
  return $length
}

proc engine::way_point { points distance } {
  foreach p [lrange $points 0 end-1] q [lrange $points 1 end] {
    set step [engine::manhattan $p $q]
    if { $distance <= $step && $step > 0 } {
      set t [expr { $distance / $step }]
      return [list [expr { [lindex $p 0] + $t * ([lindex $q 0] - [lindex $p 0]) }] \
                   [expr { [lindex $p 1] + $t * ([lindex $q 1] - [lindex $p 1]) }]]
    }
    set distance [expr { $distance - $step }]
  }
  return [lindex $points end]
}

proc engine::same_flavour { inst cell } {
  regsub {^[A-Z0-9]+x[0-9p]+f?} [[$inst getMaster] getName] {} flavour
  set master [[ord::get_db] findMaster $cell$flavour]
  if { $master == "NULL" } {
    utl::error FLW 860 "no $cell$flavour for [$inst getName]"
  }
  return $master
}

# A buffer is taken out by handing its loads to its input net.
proc engine::remove_buffer { inst } {
  set input [[engine::input_iterm $inst] getNet]
  set output [engine::output_net $inst]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set nets [engine::boundary_nets]

# The timing-driven placement buffers a facing register's output where its
# scan hop runs far, and the buffer then stands between the register and
# the inverter that drives the tile pin. The inverter goes back onto the
# register's output, the buffer keeps the other loads, and the register's
# output net is kept from repair.
set rejoined 0
dict for {key entry} $nets {
  if { [dict get $entry kind] != "input" || [llength [dict get $entry launch_buffers]] == 0 } {
    continue
  }
  set register [lindex [dict get $entry register] 0]
  set output [engine::output_net $register]
  set input [engine::input_iterm [dict get $entry driver]]
  $input disconnect
  $input connect $output
  foreach buffer [dict get $entry launch_buffers] {
    set loads [engine::output_net $buffer]
    if { [llength [$loads getITerms]] == 1 && [llength [$loads getBTerms]] == 0 } {
      engine::remove_buffer $buffer
    }
  }
  $output setDoNotTouch 1
  incr rejoined
}
if { $rejoined > 0 } {
  set nets [engine::boundary_nets]
}

# Facing registers beyond reach go toward their pins, with their driver or
# reset gate beside them. A register in reach but within half the near
# distance of the middle of the die steps that far into its half, since
# legalization moves cells by a few um in the spine, and a register that
# it pushes past the middle takes another column's clock branch.
set moved 0
set moved_most 0.0
set stepped 0
set fenced {}
dict for {key entry} $nets {
  if { [dict get $entry reason] != "" || [dict get $entry exempt] } {
    continue
  }
  set pins [lmap pin [dict get $entry pins] { engine::pin_xy $pin }]
  foreach register [dict get $entry register] {
    set start [engine::inst_xy $register]
    set farthest [tcl::mathfunc::max {*}[lmap pin $pins { engine::manhattan $start $pin }]]
    set half [engine::half_of_pins [dict get $entry pins]]
    set step [expr { ($half == "east" ? 0.5 : -0.5) * $near }]
    if { $farthest <= $reach_limit && $half != "" && [engine::half_of_x [lindex $start 0]] == $half
         && [engine::half_of_x [expr { [lindex $start 0] - $step }]] != $half } {
      engine::place_at $register [list [expr { [lindex $start 0] + $step }] [lindex $start 1]]
      incr stepped
      if { [dict get $entry kind] == "input" && [dict get $entry driver] != $register } {
        engine::place_beside [dict get $entry driver] $register
      }
      if { [dict exists $entry gates [$register getName]] } {
        engine::place_beside [dict get $entry gates [$register getName]] $register
      }
      continue
    }
    if { $farthest <= $reach_limit && ($half == "" || [engine::half_of_x [lindex $start 0]] == $half) } {
      continue
    }
    if { [$register getGroup] != "NULL" } {
      lappend fenced [$register getName]
      continue
    }
    set way [engine::way $start [engine::centroid $pins] [engine::spine_y [lindex $start 1]]]
    set low 0.0
    set high [engine::way_length $way]
    for { set step 0 } { $step < 30 } { incr step } {
      set middle [expr { ($low + $high) / 2.0 }]
      set point [engine::way_point $way $middle]
      if { [tcl::mathfunc::max {*}[lmap pin $pins { engine::manhattan $point $pin }]] > $reach_aim
           || ($half != "" && [engine::half_of_x [expr { [lindex $point 0] + ($half == "east" ? -2 : 2) * $near }]] != $half) } {
        set low $middle
      } else {
        set high $middle
      }
    }
    engine::place_at $register [engine::way_point $way $high]
    set moved_most [expr { max($moved_most, $high) }]
    incr moved
    if { [dict get $entry kind] == "input" && [dict get $entry driver] != $register } {
      engine::place_beside [dict get $entry driver] $register
    }
    if { [dict exists $entry gates [$register getName]] } {
      engine::place_beside [dict get $entry gates [$register getName]] $register
    }
  }
}
puts "engine boundary: $rejoined inverters taken from behind buffers back onto their registers"
puts [format "engine boundary: %d facing registers within %.0f um of the middle stepped into their half" $stepped [expr { $near / 2.0 }]]
puts [format "engine boundary: %d facing registers moved within %.0f um of their pins, the farthest by %.1f um" \
  $moved $reach_aim $moved_most]
if { [llength $fenced] > 0 } {
  puts "engine boundary: [llength $fenced] facing registers beyond reach held by a fence: [join $fenced { }]"
}

# the repair's buffers out of every boundary net
set removed 0
dict for {key entry} $nets {
  if { [dict get $entry reason] != "" || [dict get $entry exempt] } {
    continue
  }
  foreach buffer [dict get $entry buffers] {
    engine::remove_buffer $buffer
    incr removed
  }
}
set nets [engine::boundary_nets]

# reset gates beside their registers
set gates_moved 0
dict for {key entry} $nets {
  if { [dict get $entry kind] != "output" || [dict get $entry reason] != "" } {
    continue
  }
  dict for {name gate} [dict get $entry gates] {
    set register [$block findInst $name]
    if { [engine::manhattan [engine::inst_xy $gate] [engine::inst_xy $register]] > $near / 2.0 } {
      engine::place_beside $gate $register
      incr gates_moved
    }
  }
}

# drivers: at least x3 and beside the register; a register that drives the
# wire itself gets a buffer
set sized 0
set inserted 0
set index 0
dict for {key entry} $nets {
  if { [dict get $entry kind] != "input" || [dict get $entry reason] != "" } {
    continue
  }
  set driver [dict get $entry driver]
  set register [lindex [dict get $entry register] 0]
  if { $driver == $register } {
    set loads {}
    foreach iterm [[dict get $entry net] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    set driver [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location [engine::inst_xy $register] \
      -buffer_name boundary_driver_$index -net_name boundary_driver_net_$index]
    set driver [sta::sta_to_db_inst $driver]
    incr index
    incr inserted
  } elseif { [regexp {^INV} [[$driver getMaster] getName]] && [engine::drive_of $driver] < 3 } {
    $driver swapMaster [engine::same_flavour $driver INVx3]
    incr sized
  } elseif { [regexp {^BUF} [[$driver getMaster] getName]] && [engine::drive_of $driver] < 4 } {
    $driver swapMaster [engine::same_flavour $driver BUFx4]
    incr sized
  }
  if { [engine::manhattan [engine::inst_xy $driver] [engine::inst_xy $register]] > $near / 2.0 } {
    engine::place_beside $driver $register
  }
  $driver setDoNotTouch 1
}
set nets [engine::boundary_nets]

# The aim's spacing would give a chain over 225 um a sixth repeater, one
# more than the rule allows (bc_data to column 3 at 239 um, boundary-nets-2),
# so the count stops at the rule's, and the stages stay under its spacing up
# to its reach.
set repeaters_allowed [expr { int(ceil($reach_limit / double($spacing_limit) - 1e-9)) - 1 }]

# Repeaters along the way from the driver to the far end, evenly spaced.
# A net with several far pins (a column's copy into its north and south
# tile, a tile output into the merge queue's entries) takes one chain to
# their centre, where the last repeater drives short stubs.
set repeaters 0
set chains 0
set kept_nets 0
set longest 0.0
dict for {key entry} $nets {
  if { [dict get $entry reason] != "" || [dict get $entry exempt] } {
    continue
  }
  set driver [dict get $entry driver]
  set start [expr { [dict get $entry kind] == "input" ? [engine::inst_xy $driver] : [engine::pin_xy $driver] }]
  set sinks [dict get $entry sinks]
  set ends [lmap sink $sinks { engine::pin_xy $sink }]
  set end [engine::centroid $ends]
  set row [engine::spine_y [lindex [engine::inst_xy [lindex [dict get $entry register] 0]] 1]]
  set way [engine::way $start $end $row]
  set length [engine::way_length $way]
  set longest [expr { max($longest, $length) }]
  if { [llength $sinks] > 1 } {
    set count [expr { min(int(ceil($length / $spacing_aim)), $repeaters_allowed) }]
    set step [expr { $count > 0 ? $length / $count : 0.0 }]
  } else {
    set count [expr { min(max(0, int(ceil($length / $spacing_aim)) - 1), $repeaters_allowed) }]
    set step [expr { $length / ($count + 1) }]
  }
  if { $count == 0 } {
    if { [dict get $entry kind] == "input" } {
      [dict get $entry net] setDoNotTouch 1
      incr kept_nets
    }
    continue
  }

  # from the far end back to the driver, each new repeater driving the last
  # insert_buffer takes no load on a cell under dont_touch, so the chain is
  # kept only once it stands
  set loads [lmap sink $sinks { sta::db_to_sta_pin $sink }]
  set chain {}
  for { set stage $count } { $stage >= 1 } { incr stage -1 } {
    set point [engine::way_point $way [expr { $stage * $step }]]
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location $point \
      -buffer_name boundary_repeater_$index -net_name boundary_net_$index]
    incr index
    set inst [sta::sta_to_db_inst $buffer]
    lappend chain $inst
    set loads [list [sta::db_to_sta_pin [engine::input_iterm $inst]]]
    incr repeaters
  }
  foreach inst $chain {
    $inst setDoNotTouch 1
    [engine::output_net $inst] setDoNotTouch 1
    incr kept_nets
  }
  incr chains
}

# The first wire of each chain is kept too, where every other load on it is
# near its driver, so that the repair cannot put a buffer ahead of the chain.
set nets [engine::boundary_nets]
dict for {key entry} $nets {
  if { [dict get $entry reason] != "" || [dict get $entry exempt] } {
    continue
  }
  set first [dict get $entry net]
  if { [$first isDoNotTouch] } {
    continue
  }
  set origin [lindex [lindex [dict get $entry stages] 0] 1]
  set far 0
  foreach iterm [$first getITerms] {
    if { ![$iterm isOutputSignal] && [engine::manhattan $origin [engine::pin_xy $iterm]] > $spacing_limit } {
      set far 1
    }
  }
  if { !$far } {
    $first setDoNotTouch 1
    incr kept_nets
  }
}

puts [format "engine boundary: %d buffers taken out, %d reset gates moved to their registers, %d drivers sized up, %d inserted" \
  $removed $gates_moved $sized $inserted]
puts [format "engine boundary: %d repeaters %s on %d chains, the longest %.1f um, %d nets kept from repair" \
  $repeaters $repeater_cell $chains $longest $kept_nets]
engine::report_boundary "global placement" [engine::boundary_nets]
