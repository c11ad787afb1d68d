source [file join [file dirname [info script]] flat_read.tcl]

set corner $env(FLAT_CORNER)
set label "$env(SIGNOFF_MODE) $corner"
set slew_limit 60.0
set failures $parasitics_failed

if { !$::clock_tree_built } {
  puts "clock slew $label: the netlists have no clock tree yet, so these figures are of unbuffered nets"
}

# The tree starts at the PLL output in both modes. The PLL's view has no arc
# of its own for that output, so the timer gives it the bypass arc's slew in
# func as in shift. The net from ref_clk to the PLL's reference input is
# shown and not judged, since the PLL's view allows 320 ps there.
set clock_name [expr { $env(SIGNOFF_MODE) eq "shift" ? "clk_scan" : "clk_core" }]
if { [llength [get_clocks -quiet $clock_name]] != 1 } {
  puts "clock slew $label: no clock $clock_name"
  exit 1
}
set plls [get_cells -quiet -filter "ref_name == core_pll" *]
if { [llength $plls] != 1 } {
  puts "clock slew $label: [llength $plls] PLL instances, not 1"
  exit 1
}
set root [get_pins -of_objects $plls -filter "direction == output && name == clk_out"]
set source_name [get_full_name $root]
if { [lsearch -exact [lmap clock [get_property $root clocks] { get_name $clock }] $clock_name] < 0 } {
  puts "clock slew $label: $clock_name does not reach $source_name"
  exit 1
}
set reference [get_pins -of_objects $plls -filter "name == ref_clk"]

proc slew_of { object } {
  set slew [get_property $object slew_max]
  if { ![string is double -strict $slew] || abs($slew) > 1e29 } {
    return ""
  }
  return $slew
}

# whether the traced clock leaves a cell that is no buffer, gate or register
proc clock_outputs { cell } {
  set outputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] $::clock_name] >= 0 } {
      lappend outputs $pin
    }
  }
  return $outputs
}

# tree trace, one net for each driver
set queue [list $root]
set visited [dict create $source_name 1]
set nets {}
set sinks [dict create register 0 sram 0 gate 0 port 0 other 0]
set reached [dict create]
set passed {}
set others {}
while { [llength $queue] > 0 } {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver_name [get_full_name $driver]
  set net_name [get_full_name [get_nets -of_objects $driver]]
  set driver_lib [get_property [get_property $driver instance] liberty_cell]
  set driver_cell [get_name $driver_lib]
  if { [get_property $driver_lib is_clock_gate] } {
    set class gate
  } elseif { [regexp {^u_tile_[0-7]/} $driver_name] } {
    set class tile
  } else {
    set class top
  }

  set loads {}
  foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
    set name [get_full_name $pin]
    if { $name eq $driver_name || [get_property $pin is_hierarchical] } {
      continue
    }
    lappend loads $pin
    if { [get_property $pin is_port] } {
      dict incr sinks port
      continue
    }
    set lib [get_property [get_property $pin instance] liberty_cell]
    # the register file's write clock is no register clock in its view
    if { [get_name $lib] in $::sram_cells } {
      dict set reached $name 1
      dict incr sinks sram
      continue
    }
    if { [get_property $lib is_buffer] || [get_property $lib is_inverter] || [get_property $lib is_clock_gate] } {
      if { [get_property $lib is_clock_gate] } {
        dict incr sinks gate
      }
      set next [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
    } elseif { [get_property $pin is_register_clock] } {
      dict set reached $name 1
      dict incr sinks register
      continue
    } else {
      set next [clock_outputs [get_property $pin instance]]
      if { [llength $next] == 0 } {
        dict incr sinks other
        lappend others $name
        continue
      }
      lappend passed "$name ([get_name $lib])"
    }
    foreach output $next {
      set output_name [get_full_name $output]
      if { ![dict exists $visited $output_name] } {
        dict set visited $output_name 1
        lappend queue $output
      }
    }
  }
  if { $class eq "top" && [llength [lsearch -all -inline -not [lmap load $loads { get_property $load is_port }] 0]] > 0 } {
    set class port
  }
  lappend nets [list $net_name $driver $driver_cell $class $loads]
}

# slew at every pin, each net judged by its worst pin
set rows {}
set unread {}
set pin_count 0
set over_nets {}
set classes {top port tile gate sram}
foreach class $classes {
  dict set worst $class {-1 "" "" ""}
  dict set class_nets $class 0
  dict set class_pins $class 0
  dict set class_over $class 0
}
foreach net $nets {
  lassign $net net_name driver driver_cell class loads
  dict incr class_nets $class
  set net_worst 0.0
  set loads_over 0
  foreach pin [concat [list $driver] $loads] {
    set name [get_full_name $pin]
    set slew [slew_of $pin]
    if { $slew eq "" || $slew <= 0.0 } {
      lappend unread "$name ($net_name)"
      continue
    }
    incr pin_count
    set pin_class $class
    if { ![get_property $pin is_port] && [get_name [get_property [get_property $pin instance] liberty_cell]] in $::sram_cells } {
      set pin_class sram
    }
    dict incr class_pins $pin_class
    lappend rows [list $slew $name $net_name $driver_cell]
    if { $slew > [lindex [dict get $worst $pin_class] 0] } {
      dict set worst $pin_class [list $slew $name $net_name $driver_cell]
    }
    if { $slew > $slew_limit } {
      dict incr class_over $pin_class
      if { $pin ne $driver } {
        incr loads_over
      }
    }
    set net_worst [expr { max($net_worst, $slew) }]
  }
  if { $net_worst > $slew_limit } {
    lappend over_nets [list $net_worst $net_name $driver $driver_cell [llength $loads] $loads_over]
  }
}

# every register and SRAM of the clock on the trace
set missed {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if { ![dict exists $reached [get_full_name $pin]] } {
    lappend missed [get_full_name $pin]
  }
}

# report
puts [format "clock slew %s: %s from %s, %d nets and %d pins read, limit %.0f ps" \
  $label $clock_name $source_name [llength $nets] $pin_count $slew_limit]
puts [format "  sinks: %d register clock pins, %d SRAM clock pins, %d clock gates, %d ports, %d other loads" \
  [dict get $sinks register] [dict get $sinks sram] [dict get $sinks gate] [dict get $sinks port] [dict get $sinks other]]
set source_slew [slew_of $root]
puts [format "  slew at %s: %s ps" $source_name [expr { $source_slew eq "" ? "none" : [format %.1f $source_slew] }]]
set reference_slew [slew_of $reference]
if { $reference_slew ne "" } {
  puts [format "  slew at %s: %.1f ps, not judged" [get_full_name $reference] $reference_slew]
}
foreach name $passed {
  puts "  traced through $name"
}
foreach name [lrange $others 0 9] {
  puts "  other load: $name"
}

set titles {top "trunk and top branches" port "forwarded clock port" tile "tile tree" gate "clock gate outputs" sram "SRAM clock pins"}
puts [format "  %-24s %5s %7s %5s %8s  %s" class nets pins over "worst ps" "at pin (net, driver)"]
foreach class $classes {
  lassign [dict get $worst $class] slew name net_name driver_cell
  set nets_shown [expr { $class eq "sram" ? "-" : [dict get $class_nets $class] }]
  if { $name eq "" } {
    puts [format "  %-24s %5s %7d %5d %8s  none" [dict get $titles $class] $nets_shown 0 0 -]
    continue
  }
  puts [format "  %-24s %5s %7d %5d %8.1f  %s (%s, %s)" [dict get $titles $class] $nets_shown \
    [dict get $class_pins $class] [dict get $class_over $class] $slew $name $net_name $driver_cell]
}

puts "  worst pins:"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
  lassign $row slew name net_name driver_cell
  puts [format "    %6.1f ps  %s  net %s, driver %s" $slew $name $net_name $driver_cell]
}

# Nets over the limit, the eight copies of one tile net on one line. Load
# and wire capacitance are the timer's, from the parasitics.
set groups [dict create]
foreach entry [lsort -real -decreasing -index 0 $over_nets] {
  set key [regsub {^u_tile_[0-7]/} [lindex $entry 1] {u_tile_*/}]
  if { [dict exists $groups $key] } {
    dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr { [lindex [dict get $groups $key] 0] + 1 }]]
  } else {
    dict set groups $key [list 1 {*}$entry]
  }
}
if { [llength $over_nets] > 0 } {
  puts "  nets over $slew_limit ps: [llength $over_nets], [dict size $groups] apart from tile copies"
}
dict for {key group} $groups {
  lassign $group copies net_worst net_name driver driver_cell fanout loads_over
  set wire "?"
  set total "?"
  sta::redirect_string_begin
  report_net -digits 1 [get_nets -of_objects $driver]
  set text [sta::redirect_string_end]
  regexp {Wire capacitance: ([-0-9.]+)} $text -> wire
  regexp {Total capacitance: ([-0-9.]+)} $text -> total
  set where [expr { $copies > 1 ? "$key in $copies tiles" : $net_name }]
  puts [format "    over: %s  worst %.1f ps, %d of %d loads over, driver %s (%s) at %.1f ps, load %s fF of which wire %s fF" \
    $where $net_worst $loads_over $fanout [get_full_name $driver] $driver_cell [slew_of $driver] $total $wire]
}
incr failures [llength $over_nets]

if { [llength $unread] > 0 } {
  puts "  no slew read at [llength $unread] pins"
  foreach name [lrange $unread 0 19] {
    puts "    no slew: $name"
  }
  incr failures
}
if { [llength $missed] > 0 } {
  puts "  [llength $missed] clock pins of $clock_name not reached through buffers, inverters and clock gates"
  foreach name [lrange $missed 0 9] {
    puts "    not reached: $name"
  }
  incr failures
}
if { [dict get $sinks sram] == 0 || [dict get $class_nets tile] == 0 } {
  puts "  the trace reached no SRAM or no tile tree"
  incr failures
}

if { $failures > 0 } {
  puts "FAIL clock slew $label"
  exit 1
}
puts "PASS clock slew $label"
