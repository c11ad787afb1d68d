# The tile's port figures and the register that its constraints count them
# from, with that register's late and early clock arrival at a sharp edge on
# clk, in one mode and corner. The engine's budget views are written from
# these, so that they follow the tile's constraints as its sign-off reads
# them.
foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $env(SIGNOFF_MODE)
read_spef $env(DESIGN_SPEF)
read_sdc $env(DESIGN_SDC)
read_spef $env(DESIGN_SPEF)
set_propagated_clock [all_clocks]

set clock [get_full_name [lindex [all_clocks] 0]]
set words [at_mean_arrival $clock]
if { [llength $words] != 4 || [lindex $words 2] != "-reference_pin" } {
  utl::error FLW 870 "tile reference: no reference register for $clock"
}
set reference [lindex $words 3]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
if { ![string is double -strict $late] || ![string is double -strict $early] } {
  utl::error FLW 871 "tile reference: [get_full_name $reference] has no clock arrival"
}

# The figures as the constraints set them, from the timer's own copy, where
# each delay stands on a line of its own. The copy is in the timer's unit,
# found from the clock's period, which the constraints give in ps.
set copy [file rootname $env(REFERENCE_OUT)].sdc
write_sdc -no_timestamp $copy
set stream [open $copy]
set text [read $stream]
close $stream
if { ![regexp -line "^create_clock -name $clock -period (\[0-9.\]+)" $text -> written_period] } {
  utl::error FLW 872 "tile reference: no period of $clock in $copy"
}
set scale [expr { [get_property [get_clocks $clock] period] / $written_period }]
set uncertainty [dict create]
foreach side {setup hold} {
  if { ![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) " $text -> value] } {
    utl::error FLW 876 "tile reference: no $side uncertainty in $copy"
  }
  dict set uncertainty $side [expr { $value * $scale }]
}

set figures [dict create]
foreach line [split $text \n] {
  if { ![regexp {^set_(input|output)_delay ([-0-9.]+) (.*)$} $line -> direction value rest] } {
    continue
  }
  if { ![regexp {\[get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]\s*$} $rest -> braced bare] } {
    utl::error FLW 873 "tile reference: no port in \"$line\""
  }
  set ports [expr { $braced != "" ? $braced : $bare }]
  set sides [regexp -all -inline {(?:^| )-(?:max|min)(?= )} $rest]
  set sides [expr { $sides == "" ? {max min} : [lmap side $sides { string trim $side { -} }] }]
  foreach port $ports {
    foreach side $sides {
      set figure [expr { $value * $scale }]
      # the tighter figure where rise and fall differ
      if { [dict exists $figures $port $side] } {
        set other [dict get $figures $port $side]
        set figure [expr { $side == "max" ? min($figure, $other) : max($figure, $other) }]
      }
      dict set figures $port $side $figure
      dict set figures $port direction $direction
    }
  }
}
if { [dict size $figures] == 0 } {
  utl::error FLW 874 "tile reference: no port figure in $copy"
}

set stream [open $env(REFERENCE_OUT) w]
puts $stream [format "reference %s %.2f %.2f" [get_full_name $reference] $late $early]
puts $stream [format "clock %s %.2f %.2f %.2f" $clock [get_property [get_clocks $clock] period] \
  [dict get $uncertainty setup] [dict get $uncertainty hold]]
dict for {port entry} $figures {
  foreach side {max min} {
    if { ![dict exists $entry $side] } {
      utl::error FLW 875 "tile reference: $port has no -$side figure"
    }
  }
  puts $stream [format "figure %s %s %.2f %.2f" $port [dict get $entry direction] [dict get $entry max] [dict get $entry min]]
}
close $stream
puts [format "tile reference %s: %s at %.1f ps late and %.1f ps early, %d port figures" \
  $env(SIGNOFF_MODE) [get_full_name $reference] $late $early [dict size $figures]]
