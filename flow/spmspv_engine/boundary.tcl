source [file join [file dirname [info script]] outline.tcl]

namespace eval engine {
  variable boundary_skipped {clk scan_in* scan_out* scan_en test_mode}
}

proc engine::is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc engine::is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# drive strength from the cell name, 0 where it has none (xp33 and the like)
proc engine::drive_of { inst } {
  if { [regexp {^[A-Z0-9]+x([0-9]+)f?_} [[$inst getMaster] getName] -> drive] } {
    return $drive
  }
  return 0
}

proc engine::um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# place of a pin in um: an instance pin of a standard cell at the cell's
# centre, a tile pin at its own shape
proc engine::pin_xy { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      return [list [engine::um $x] [engine::um $y]]
    }
  }
  return [engine::inst_xy $inst]
}

proc engine::inst_xy { inst } {
  lassign [engine::centre $inst] x y
  return [list [engine::um $x] [engine::um $y]]
}

proc engine::manhattan { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc engine::driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc engine::input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc engine::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc engine::boundary_pin { name } {
  variable boundary_skipped
  foreach pattern $boundary_skipped {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  return 1
}

# The nets below a driver through buffers, as a list of stages: each entry
# is {inst driver_position loads}, for the driver and every buffer, where
# loads are the pins that are not buffers. Positions are in um.
proc engine::stages_below { net driver_xy } {
  set stages {}
  set queue [list [list $net $driver_xy ""]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net xy buffer
    set queue [lrange $queue 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isBlock] && [engine::is_buffer $inst] } {
        lappend queue [list [engine::output_net $inst] [engine::inst_xy $inst] $inst]
      }
      lappend loads $iterm
    }
    lappend stages [list $net $xy $buffer $loads]
  }
  return $stages
}

# One entry for each boundary net, keyed by its driver on the top's side
# (inputs) or by the tile pin (outputs):
#   kind       input or output
#   pins       the tile pins on the net
#   register   the facing registers
#   driver     the stage that drives the wire (input) or the tile pin
#   gates      register -> reset gate (outputs)
#   buffers    buffers between the driver and the far end
#   sinks      the far end: tile pins (input) or the gates and registers
#   reason     why the net is outside the rule's shape, or ""
proc engine::boundary_nets { } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach tile [engine::instances_of spmspv_tile] {
    foreach iterm [[$block findInst $tile] getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net == "NULL" || ![engine::boundary_pin $name] || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        dict set nets $tile/$name [engine::output_boundary $iterm $name]
      } else {
        set entry [engine::input_boundary $iterm]
        set key [dict get $entry key]
        if { ![dict exists $nets $key] } {
          dict set nets $key $entry
        }
      }
    }
  }
  return $nets
}

proc engine::input_boundary { tile_pin } {
  set buffers {}
  set net [$tile_pin getNet]
  set driver [engine::driver_of $net]
  while { $driver != "NULL" && ![[[$driver getInst] getMaster] isBlock] && [engine::is_buffer [$driver getInst]] } {
    set input [engine::input_iterm [$driver getInst]]
    set net [$input getNet]
    set driver [engine::driver_of $net]
  }
  set entry [dict create kind input register {} gates {} reason "" exempt 0 key [$net getName]]
  if { $driver == "NULL" } {
    dict set entry reason "no driver"
    dict set entry driver "NULL"
    return $entry
  }
  set inst [$driver getInst]
  dict set entry key [$inst getName]
  dict set entry driver $inst
  dict set entry net $net
  set stages [engine::stages_below $net [engine::inst_xy $inst]]
  set pins {}
  foreach stage $stages {
    lassign $stage stage_net xy buffer loads
    if { $buffer != "" } {
      lappend buffers $buffer
    }
    foreach load $loads {
      if { [[[$load getInst] getMaster] isBlock] } {
        lappend pins $load
      }
    }
  }
  dict set entry pins $pins
  dict set entry sinks $pins
  dict set entry buffers $buffers
  dict set entry stages $stages
  dict set entry launch_buffers {}
  if { [engine::is_register $inst] } {
    dict set entry register [list $inst]
  } elseif { [regexp {^INV} [[$inst getMaster] getName]] } {
    # buffers that a repair put between the register and its inverter are
    # recorded, so that the rule can take them out
    set launch {}
    set source [engine::driver_of [[engine::input_iterm $inst] getNet]]
    while { $source != "NULL" && ![[[$source getInst] getMaster] isBlock] && [engine::is_buffer [$source getInst]] } {
      lappend launch [$source getInst]
      set source [engine::driver_of [[engine::input_iterm [$source getInst]] getNet]]
    }
    if { $source != "NULL" && [engine::is_register [$source getInst]] } {
      dict set entry register [list [$source getInst]]
      dict set entry launch_buffers $launch
    } else {
      dict set entry reason "[$inst getName] ([[$inst getMaster] getName]) is not behind a register"
    }
  } else {
    dict set entry reason "driven by [$inst getName] ([[$inst getMaster] getName])"
  }
  return $entry
}

proc engine::output_boundary { tile_pin name } {
  set net [$tile_pin getNet]
  set entry [dict create kind output driver $tile_pin net $net pins [list $tile_pin] register {} gates {} reason "" \
    exempt 0 key [[$tile_pin getInst] getName]/$name]
  set stages [engine::stages_below $net [engine::pin_xy $tile_pin]]
  set buffers {}
  set sinks {}
  foreach stage $stages {
    lassign $stage stage_net xy buffer loads
    if { $buffer != "" } {
      lappend buffers $buffer
    }
    foreach load $loads {
      if { ![engine::is_buffer [$load getInst]] } {
        lappend sinks $load
      }
    }
  }
  dict set entry buffers $buffers
  dict set entry sinks $sinks
  dict set entry stages $stages
  if { $name == "out_valid" } {
    dict set entry exempt 1
    return $entry
  }
  set registers {}
  set gates {}
  foreach sink $sinks {
    set inst [$sink getInst]
    if { [engine::is_register $inst] } {
      lappend registers $inst
      continue
    }
    set out [engine::output_net $inst]
    set next {}
    if { $out != "NULL" } {
      foreach iterm [$out getITerms] {
        if { ![$iterm isOutputSignal] } {
          lappend next [$iterm getInst]
        }
      }
    }
    if { [llength $next] == 1 && [engine::is_register [lindex $next 0]] } {
      lappend registers [lindex $next 0]
      dict set gates [[lindex $next 0] getName] $inst
    } else {
      dict set entry reason "reaches [$inst getName] ([[$inst getMaster] getName]), not a register or its reset gate"
    }
  }
  dict set entry register $registers
  dict set entry gates $gates
  return $entry
}

proc engine::centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

proc engine::place_at { inst xy } {
  $inst setLocation [ord::microns_to_dbu [lindex $xy 0]] [ord::microns_to_dbu [lindex $xy 1]]
  $inst setPlacementStatus PLACED
}

# a cell beside another one, at its right edge
proc engine::place_beside { inst anchor } {
  set box [$anchor getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

# the global routing reserve of the spine's layers, set in every session
# that routes
proc engine::route_reserve { } {
  set_global_routing_layer_adjustment M4 0.10
  set_global_routing_layer_adjustment M6 0.10
}

# Facing register to the farthest tile pin that it faces, in um. For
# out_valid the pin to its farthest load.
# The trunk splits first between columns 1 and 2, so a facing register in
# its tile's half shares the trunk and that half's split with the tile.
proc engine::middle_x { } {
  variable middle
  if { ![info exists middle] } {
    set plan [engine::derive]
    set east [lindex [engine::tile_location 2] 0]
    set west [lindex [engine::tile_location 4] 0]
    set middle [expr { ($east + $west + [dict get $plan tile_w]) / 2.0 }]
  }
  return $middle
}

# the half of the die (east or west) of a tile pin's tile, or of a place
proc engine::half_of_x { x } {
  return [expr { $x > [engine::middle_x] ? "east" : "west" }]
}

proc engine::half_of_pins { pins } {
  set halves [lsort -unique [lmap pin $pins {
    regexp {u_tile_([0-7])$} [[$pin getInst] getName] -> index
    expr { $index / 2 < 2 ? "east" : "west" }
  }]]
  return [expr { [llength $halves] == 1 ? [lindex $halves 0] : "" }]
}

proc engine::reach { entry } {
  set reach 0.0
  set pins [lmap pin [dict get $entry pins] { engine::pin_xy $pin }]
  set ends [lmap inst [dict get $entry register] { engine::inst_xy $inst }]
  if { [llength $ends] == 0 } {
    set ends [lmap sink [dict get $entry sinks] { engine::pin_xy $sink }]
  }
  foreach end $ends {
    foreach pin $pins {
      set reach [expr { max($reach, [engine::manhattan $end $pin]) }]
    }
  }
  return $reach
}

# The rule's misses on one net, as a list of words; empty where it keeps
# the rule. Stage spacing counts the chain from its driver to the far end:
# the loads that are no tile pins on an input's driver net are local.
proc engine::rule_misses { entry } {
  set misses {}
  if { [dict get $entry reason] != "" } {
    return [list [dict get $entry reason]]
  }
  set reach [engine::reach $entry]
  if { $reach > $::env(ENGINE_BOUNDARY_REACH) } {
    lappend misses [format "reach %.1f um" $reach]
  }
  set half [engine::half_of_pins [dict get $entry pins]]
  foreach register [dict get $entry register] {
    if { $half != "" && [engine::half_of_x [lindex [engine::inst_xy $register] 0]] != $half } {
      lappend misses "[$register getName] outside its tile's $half half"
    }
  }
  set allowed [expr { int(ceil($::env(ENGINE_BOUNDARY_REACH) / double($::env(ENGINE_BOUNDARY_SPACING)) - 1e-9)) - 1 }]
  if { [llength [dict get $entry buffers]] > $allowed } {
    lappend misses [format "%d repeaters, at most %d" [llength [dict get $entry buffers]] $allowed]
  }
  set near $::env(ENGINE_BOUNDARY_NEAR)
  if { [dict get $entry kind] == "input" } {
    set launch [dict get $entry launch_buffers]
    if { [llength $launch] > 0 } {
      lappend misses "[llength $launch] buffers between the register and its inverter ([join [lmap inst $launch { $inst getName }] { }])"
    }
    set driver [dict get $entry driver]
    set register [lindex [dict get $entry register] 0]
    set drive [engine::drive_of $driver]
    set is_inverter [regexp {^INV} [[$driver getMaster] getName]]
    if { $driver == $register || $drive < ($is_inverter ? 3 : 4) } {
      lappend misses "driver [[$driver getMaster] getName]"
    }
    set distance [engine::manhattan [engine::inst_xy $driver] [engine::inst_xy $register]]
    if { $distance > $near } {
      lappend misses [format "driver %.1f um from its register" $distance]
    }
  } else {
    dict for {register gate} [dict get $entry gates] {
      set distance [engine::manhattan [engine::inst_xy $gate] \
        [engine::inst_xy [[ord::get_db_block] findInst $register]]]
      if { $distance > $near } {
        lappend misses [format "reset gate %.1f um from its register" $distance]
      }
    }
  }
  set cells [lsort -unique [lmap buffer [dict get $entry buffers] { [$buffer getMaster] getName }]]
  set wrong [lsearch -all -inline -not -regexp $cells {^BUFx4f?_}]
  if { [llength $wrong] > 0 } {
    lappend misses "repeaters [join $wrong { }]"
  }
  set spacing 0.0
  foreach stage [dict get $entry stages] {
    lassign $stage net xy buffer loads
    foreach load $loads {
      set inst [$load getInst]
      if { [dict get $entry kind] == "input" && $buffer == "" && ![[$inst getMaster] isBlock] && ![engine::is_buffer $inst] } {
        continue
      }
      set spacing [expr { max($spacing, [engine::manhattan $xy [engine::pin_xy $load]]) }]
    }
  }
  if { $spacing > $::env(ENGINE_BOUNDARY_SPACING) } {
    lappend misses [format "stages %.1f um apart" $spacing]
  }
  return $misses
}

# one line for a net outside the rule
proc engine::describe_boundary { key entry misses } {
  set registers [lmap inst [dict get $entry register] { $inst getName }]
  return [format "%s %s (%s, %d repeaters): %s" [dict get $entry kind] $key \
    [expr { [llength $registers] ? [join $registers { }] : "no facing register" }] \
    [llength [dict get $entry buffers]] [join $misses ", "]]
}

# the nets outside the rule, and a line for each; returns their number
proc engine::report_boundary { label nets } {
  set outside 0
  set reaches {}
  dict for {key entry} $nets {
    if { [dict get $entry exempt] } {
      set reach [engine::reach $entry]
      set verdict [expr { $reach > $::env(ENGINE_BOUNDARY_QUEUE_REACH) ? "over" : "within" }]
      puts [format "engine boundary %s: %s ends at the merge queue's clock gates and count, reach %.1f um, %s %d um" \
        $label $key $reach $verdict $::env(ENGINE_BOUNDARY_QUEUE_REACH)]
      if { $verdict == "over" } {
        incr outside
      }
      continue
    }
    lappend reaches [engine::reach $entry]
    set misses [engine::rule_misses $entry]
    if { [llength $misses] > 0 } {
      incr outside
      if { $outside <= 40 } {
        puts "engine boundary $label: [engine::describe_boundary $key $entry $misses]"
      }
    }
  }
  if { $outside > 40 } {
    puts "engine boundary $label: [expr { $outside - 40 }] more nets outside the rule"
  }
  puts [format "engine boundary %s: %d nets, %d outside the rule, reach at most %.1f um" $label \
    [dict size $nets] $outside [tcl::mathfunc::max 0 {*}$reaches]]
  return $outside
}

# wire length in um below the lowest layer that the rule allows
proc engine::low_length { wire } {
  set lowest [lindex [split $::env(ENGINE_BOUNDARY_LAYERS) -] 0]
  set floor [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while { [set op [$decoder next]] != 7 } {
    if { $op <= 2 } {
      set last ""
    } elseif { $op <= 5 } {
      set point [lrange [$decoder getPoint] 0 1]
      set layer [$decoder getLayer]
      if { $last != "" && [lindex $last 0] == $layer && [$layer getRoutingLevel] < $floor } {
        set length [expr { $length + abs([lindex $point 0] - [lindex $last 1]) + abs([lindex $point 1] - [lindex $last 2]) }]
      }
      set last [list $layer {*}$point]
    }
  }
  return [engine::um $length]
}

# The chain nets of every net under the rule, each with its routed length,
# the Manhattan size of its pins' box, its length under the rule's layers
# and its number of pins, in um; routed is -1 for a net without wire.
proc engine::chain_nets { nets } {
  set rows {}
  dict for {key entry} $nets {
    if { [dict get $entry exempt] || [dict get $entry reason] != "" } {
      continue
    }
    foreach stage [dict get $entry stages] {
      set net [lindex $stage 0]
      set box [$net getTermBBox]
      set manhattan [engine::um [expr { [$box dx] + [$box dy] }]]
      set wire [$net getWire]
      set routed [expr { $wire == "NULL" ? -1.0 : [engine::um [$wire getLength]] }]
      set low [expr { $wire == "NULL" ? 0.0 : [engine::low_length $wire] }]
      set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
      lappend rows [list $routed $key $net $manhattan $low $pins]
    }
  }
  return $rows
}

# Each routed chain net at most the spacing times the detour long, the
# longest segment that the budgets are derived for, and on the rule's
# layers but for 2 um at each pin, the local wire that the derivation
# allows. Prints the worst misses and returns the number of nets that miss.
proc engine::report_routes { label nets } {
  set longest [expr { $::env(ENGINE_BOUNDARY_SPACING) * $::env(ENGINE_BOUNDARY_DETOUR) }]
  set rows [engine::chain_nets $nets]
  set over {}
  set low {}
  set worst 0.0
  set lowest 0.0
  foreach row $rows {
    lassign $row routed key net manhattan below pins
    set worst [expr { max($worst, $routed) }]
    set lowest [expr { max($lowest, $below) }]
    if { $routed < 0 || $routed > $longest } {
      lappend over $row
    }
    if { $below > 2.0 * $pins } {
      lappend low $row
    }
  }
  foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $row routed key net manhattan
    if { $routed < 0 } {
      puts "engine boundary $label: $key net [$net getName] has no wire"
    } else {
      puts [format "engine boundary %s: %s net %s routed %.1f um over %.1f um" $label $key [$net getName] $routed $manhattan]
    }
  }
  foreach row [lrange [lsort -real -decreasing -index 4 $low] 0 9] {
    lassign $row routed key net manhattan below pins
    puts [format "engine boundary %s: %s net %s has %.1f um under %s, over %.0f um" $label $key [$net getName] \
      $below $::env(ENGINE_BOUNDARY_LAYERS) [expr { 2.0 * $pins }]]
  }
  puts [format "engine boundary %s: %d routed boundary nets, %d over %.0f um, the longest %.1f um" \
    $label [llength $rows] [llength $over] $longest $worst]
  puts [format "engine boundary %s: %d nets with more than 2 um a pin under %s, the most %.1f um" \
    $label [llength $low] $::env(ENGINE_BOUNDARY_LAYERS) $lowest]
  set missed [lsort -unique [lmap row [concat $over $low] { [lindex $row 2] getName }]]
  return [llength $missed]
}
