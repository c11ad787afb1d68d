namespace eval engine { }

# late arrival of the core clock at each column's tile driver, the end of
# the trunk and its taps, at one corner
proc engine::trunk_arrivals { corner } {
  set arrivals {}
  for { set column 0 } { $column < 4 } { incr column } {
    set pin [get_pins clk_tiles_${column}_buf/A]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if { ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      utl::error FLW 831 "no rising clk_core arrival at clk_tiles_${column}_buf/A"
    }
    lappend arrivals $late
  }
  return $arrivals
}

# The tree is balanced on the trunk's estimated wires. Routed first on M6,
# the trunk came 7 to 20 ps after the estimate at the taps in four layouts
# (trunk-1), and release 2.0's, routed with the signals, 27 ps. A shift
# that is alike at every tap moves the whole tree and is held by the
# insertion check. The stage stops where a tap comes more than shift_bound
# after the estimate, which release 2.0's trunk exceeds, or where the routed
# taps lie further apart than the plan's 15 ps between taps. The routed
# trunk's resistance varies by about 10% a net with its vias (trunk-2), so
# the taps' shifts differ by several ps even where the estimate was even.
proc engine::compare_trunk { balanced_file corner } {
  set shift_bound 25.0
  set tap_bound 15.0
  set file [open $balanced_file]
  set balanced [string trim [read $file]]
  close $file
  set routed [engine::trunk_arrivals $corner]
  set shifts {}
  set line "engine trunk: routed against balanced at the taps"
  foreach before $balanced after $routed column {0 1 2 3} {
    set shift [expr { $after - $before }]
    append line [format ", column %d %.1f ps (%+.1f)" $column $after $shift]
    lappend shifts $shift
  }
  set largest [tcl::mathfunc::max {*}$shifts]
  set spread [expr { $largest - [tcl::mathfunc::min {*}$shifts] }]
  set taps [expr { [tcl::mathfunc::max {*}$routed] - [tcl::mathfunc::min {*}$routed] }]
  puts [format "%s; shifts %.1f ps apart, routed taps %.1f ps apart" $line $spread $taps]
  if { abs($largest) > $shift_bound || abs([tcl::mathfunc::min {*}$shifts]) > $shift_bound } {
    utl::error FLW 832 [format "engine trunk: the routed trunk comes %.1f ps after the balanced one, over %.1f ps" $largest $shift_bound]
  }
  if { $taps > $tap_bound } {
    utl::error FLW 833 [format "engine trunk: the routed taps lie %.1f ps apart, over %.1f ps" $taps $tap_bound]
  }
}
