source [file join [file dirname [info script]] flat_read.tcl]

set mode $env(SIGNOFF_MODE)
set corner $env(FLAT_CORNER)
set label "$mode $corner"
set failures $parasitics_failed

# The slow corner judges the -max figures and the fast corner the -min
# figures. The spine ports take func's figures in shift too, over the same
# wires, so at SS the shift session judges the scan ports alone.
if { ![dict exists {SS max FF min} $corner] } {
  puts "tile budgets: no side to judge at corner $corner"
  exit 1
}
set side [dict get {SS max FF min} $corner]
set judged_ports [expr { $mode eq "shift" && $side eq "max" ? {scan_in* scan_out*} : {*} }]

# figures from the tile's own sign-off
set constraints_path [file join $env(TILE_TIMING) $mode $corner effective.sdc]
if { [catch { open $constraints_path } file] } {
  puts "tile budgets: cannot read $constraints_path"
  exit 1
}
set text [read $file]
close $file

set figures {}
set delay_clocks {}
set clock_ports {}
set constant_ports {}
set periods {}
set unreadable {}

proc object_names { kind object } {
  if { [llength $object] != 2 || [lindex $object 0] ne $kind } {
    error "expected \[get_$kind ...\], found \"$object\""
  }
  return [lindex $object 1]
}

proc option_value { arguments option } {
  set at [lsearch -exact $arguments $option]
  if { $at < 0 || $at + 1 >= [llength $arguments] } {
    error "no $option"
  }
  return [lindex $arguments $at+1]
}

proc record_delay { direction args } {
  global figures delay_clocks
  set value ""
  set clock ""
  set reference ""
  set sides {}
  set edges {}
  set last [expr { [llength $args] - 1 }]
  for { set i 0 } { $i <= $last } { incr i } {
    set word [lindex $args $i]
    switch -- $word {
      -clock { set clock [object_names clocks [lindex $args [incr i]]] }
      -reference_pin { set reference [object_names pins [lindex $args [incr i]]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall { lappend edges [string range $word 1 end] }
      -add_delay { }
      default {
        if { $value eq "" && [string is double -strict $word] } {
          set value $word
        } elseif { $i == $last } {
          set ports [object_names ports $word]
        } else {
          error "option $word"
        }
      }
    }
  }
  if { $value eq "" || ![info exists ports] || [llength $clock] != 1 } {
    error "no delay, port or single clock"
  }
  if { [llength $reference] != 1 } {
    error "no single reference pin"
  }
  lappend delay_clocks $clock
  foreach port $ports {
    foreach delay_side [expr { $sides eq "" ? {max min} : $sides }] {
      foreach edge [expr { $edges eq "" ? {rise fall} : $edges }] {
        dict set figures $port $direction $delay_side $edge [list $value $reference]
      }
    }
  }
}

proc record_clock { args } {
  global clock_ports periods
  set period [option_value $args -period]
  if { ![string is double -strict $period] } {
    error "period $period"
  }
  dict set periods [option_value $args -name] $period
  lappend clock_ports {*}[object_names ports [lindex $args end]]
}

proc record_case { value object } {
  global constant_ports
  lappend constant_ports {*}[object_names ports $object]
}

proc ignore { args } {
}

# Each command is read in a safe interpreter, where the object queries only
# name their objects. Commands that set no figure are passed over.
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "list $kind \[lindex \$args end\]"]
}
$reader alias set_input_delay record_delay input
$reader alias set_output_delay record_delay output
$reader alias create_clock record_clock
$reader alias set_case_analysis record_case
$reader alias unknown ignore

set command ""
set number 0
foreach line [split $text \n] {
  incr number
  append command $line \n
  if { ![info complete $command] } {
    continue
  }
  if { ![regexp {^\s*(#|$)} $command] && [catch { $reader eval $command } message] } {
    lappend unreadable "line $number: $message: [string trim $command]"
  }
  set command ""
}
interp delete $reader
if { [string trim $command] ne "" } {
  lappend unreadable "line $number: command not closed at the end of the file"
}

# The file is written in the unit of the session that wrote it, which it
# does not state, so the unit is found from the period of the mode's clock,
# which the engine's constraints give in picoseconds.
set clocks [lsort -unique $delay_clocks]
if { [llength $clocks] != 1 } {
  puts "tile budgets: the figures name the clocks {$clocks}, not one"
  exit 1
}
set clock [lindex $clocks 0]
set flat_clock [get_clocks -quiet $clock]
if { ![dict exists $periods $clock] || [llength $flat_clock] != 1 } {
  puts "tile budgets: clock $clock is not created in both the tile's and the engine's constraints"
  exit 1
}
set scale [expr { [get_property $flat_clock period] / [dict get $periods $clock] }]
if { abs($scale - 1000.0) < 0.5 } {
  set scale 1000.0
} elseif { abs($scale - 1.0) < 0.0005 } {
  set scale 1.0
} else {
  puts "tile budgets: clock $clock has a period of [dict get $periods $clock] in the tile's file and [get_property $flat_clock period] ps here"
  exit 1
}

# One figure for each port and side, the tighter one where rise and fall
# differ, with its reference register.
set tile_ports {}
set first [lindex $tiles 0]
foreach pin [get_pins $first/*] {
  dict set tile_ports [string range [get_full_name $pin] [string length $first/] end] [get_property $pin direction]
}
set port_figures {}
set missing {}
foreach port [lsort -dictionary [dict keys $tile_ports]] {
  set direction [dict get $tile_ports $port]
  if { ![dict exists $figures $port $direction] } {
    if { $port ni $clock_ports && $port ni $constant_ports } {
      lappend missing "$port, $direction without a figure"
    }
    continue
  }
  set entry {}
  foreach delay_side {max min} {
    set values {}
    set names {}
    foreach edge {rise fall} {
      if { [dict exists $figures $port $direction $delay_side $edge] } {
        lassign [dict get $figures $port $direction $delay_side $edge] value reference
        lappend values [expr { $value * $scale }]
        lappend names $reference
      }
    }
    if { [llength $values] == 0 } {
      lappend missing "$port, no -$delay_side figure"
    } elseif { [llength $values] == 1 } {
      lappend missing "$port, a -$delay_side figure for one edge only"
    } elseif { [lindex $names 0] ne [lindex $names 1] } {
      lappend missing "$port, -$delay_side rise and fall from different references"
    } else {
      dict set entry $delay_side [tcl::mathfunc::[expr { $delay_side eq "max" ? "min" : "max" }] {*}$values]
      dict set entry reference_$delay_side [lindex $names 0]
    }
  }
  if { [dict size $entry] == 4 } {
    dict set port_figures $port $entry
  }
}
foreach port [dict keys $figures] {
  if { ![dict exists $tile_ports $port] } {
    lappend missing "$port, not a port of the tile"
  } elseif { [dict keys [dict get $figures $port]] ne [list [dict get $tile_ports $port]] } {
    lappend missing "$port, a figure for the other direction"
  }
}

# figures found, the common one counted and the others named
proc port_list { ports all } {
  set buses {}
  set singles {}
  foreach port $ports {
    if { [regexp {^(.+)\[\d+\]$} $port -> bus] } {
      dict lappend buses $bus $port
    } else {
      lappend singles $port
    }
  }
  dict for {bus bits} $buses {
    if { [llength $bits] == [llength [lsearch -all -glob $all "$bus\\\[*"]] } {
      lappend singles "$bus\[*\]"
    } else {
      lappend singles {*}$bits
    }
  }
  return [join [lsort -dictionary $singles] ", "]
}

set references [lsort -unique [lmap {port entry} $port_figures { dict get $entry reference_$side }]]
puts "tile budgets $label: figures of [file join {*}[lrange [file split $constraints_path] end-5 end]]"
puts "  clock $clock, reference [join $references ", "], read in units of [expr { $scale == 1000.0 ? "ns" : "ps" }]"
foreach direction {input output} {
  set groups {}
  dict for {port entry} $port_figures {
    if { [dict get $tile_ports $port] eq $direction } {
      dict lappend groups [format "max %g min %g" [dict get $entry max] [dict get $entry min]] $port
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {figure ports} $groups { list $figure [llength $ports] $ports }]]
  set words {}
  foreach group $ranked {
    lassign $group figure count ports
    if { $words eq "" } {
      lappend words "$figure on $count ports"
    } else {
      lappend words "[port_list $ports [dict keys $tile_ports]] $figure"
    }
  }
  puts "  ${direction}s: [join $words {; }]"
}
set exempt [lsort -dictionary -unique [concat $clock_ports $constant_ports]]
puts "  without a figure: [join $exempt {, }] (clock or case analysis in this mode)"
foreach line $unreadable {
  puts "  unreadable $line"
  incr failures
}
foreach line $missing {
  puts "  figure missing: $line"
  incr failures
}

if { !$::clock_tree_built } {
  puts "tile budgets $label: no clock tree yet, so the budgets count from the ideal edge"
}

proc arrival { pin min_max } {
  set found ""
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${min_max}_$edge]
    if { [string is double -strict $time] && abs($time) < 1e30 } {
      set found [expr { $found eq "" ? $time : ($min_max eq "max" ? max($found, $time) : min($found, $time)) }]
    }
  }
  return $found
}

proc inner_pins { boundary direction } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $boundary]]] {
    if { ![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction } {
      lappend pins $pin
    }
  }
  return $pins
}

proc single_driver { load } {
  return [lsearch -all -inline -not -exact [get_fanin -to $load -flat -pin_levels 1] $load]
}

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

proc judged { port } {
  global judged_ports port_figures
  if { ![dict exists $port_figures $port] } {
    return 0
  }
  foreach pattern $judged_ports {
    if { [string match $pattern $port] } {
      return 1
    }
  }
  return 0
}

# Per tile: the arrival of each reference, and the mean over the tile's
# registers at this layout, midway between early and late as the
# constraints take it.
set arrivals {}
foreach tile $tiles {
  foreach reference $references {
    set pin [get_pins -quiet "$tile/$reference"]
    if { [llength $pin] != 1 } {
      puts "tile budgets: no reference register $tile/$reference"
      exit 1
    }
    dict set arrivals $tile $reference [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
set sums {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  if { ![regexp {^(u_tile_[0-7])/} [get_full_name $pin] -> tile] } {
    continue
  }
  set cell [get_property $pin instance]
  if { [get_property [get_property $cell liberty_cell] name] in $sram_cells
       || [llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == true"]] > 0 } {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    continue
  }
  dict lappend sums $tile [expr { ($late + $early) / 2.0 }]
}

# The tile's sign-off counts an input's figure from the reference
# register's clock arrival, late for setup and early for hold, and an
# output's back from it, early for setup and late for hold. The top's side
# of a pin is measured against the same arrival, with the capture
# register's own setup or hold time and clock:
#
#   input  max  latest arrival at the tile's first loads - reference late
#   input  min  earliest arrival at the pin's driver - reference early
#   output max  delay from the input of the tile's pin buffer to the capture
#               + setup + reference early - capture clock early
#   output min  delay from the top's first load to the capture
#               - hold + reference late - capture clock late
#
# The max side puts the tile's wire and pin buffer on the top's side, and
# the min side leaves out the top's wire at the pin, so both err safe but
# for the driving cell's load term, which the tile's check adds after an
# input figure (about 1 ps at FF). A pin driven by a register (scan_out)
# counts from its output. A min path that ends in a tile is judged at that
# tile's input. Clock reconvergence credit is left out, as the tile's
# constraints give none.
set rows {}
set beyond {}
set constant 0
set unloaded 0
set skipped 0
set hops 0
set untimed {}
foreach tile $tiles {
  foreach boundary [get_pins $tile/* -filter "direction == input"] {
    set name [get_full_name $boundary]
    set port [string range $name [string length $tile/] end]
    if { ![judged $port] } {
      incr skipped
      continue
    }
    set figure [dict get $port_figures $port $side]
    lassign [dict get $arrivals $tile [dict get $port_figures $port reference_$side]] reference_late reference_early
    set loads [inner_pins $boundary input]
    if { [llength $loads] == 0 } {
      incr unloaded
      continue
    }
    if { $side eq "max" } {
      set times [lmap load $loads { arrival $load max }]
      set times [lsearch -all -inline -not -exact $times ""]
      if { [llength $times] == 0 } {
        incr constant
        lappend untimed $port
        continue
      }
      set top [expr { [tcl::mathfunc::max {*}$times] - $reference_late }]
    } else {
      set driver [single_driver [lindex $loads 0]]
      if { [llength $driver] != 1 } {
        puts "tile budgets: no single driver at $name"
        incr failures
        continue
      }
      set time [arrival $driver min]
      if { $time eq "" } {
        incr constant
        lappend untimed $port
        continue
      }
      set top [expr { $time - $reference_early }]
    }
    set excess [expr { $side eq "max" ? $top - $figure : $figure - $top }]
    dict lappend rows $tile,input [list $excess $top $figure $name]
  }
}

foreach tile $tiles {
  foreach boundary [get_pins $tile/* -filter "direction == output"] {
    set name [get_full_name $boundary]
    set port [string range $name [string length $tile/] end]
    if { ![judged $port] } {
      incr skipped
      continue
    }
    set figure [dict get $port_figures $port $side]
    lassign [dict get $arrivals $tile [dict get $port_figures $port reference_$side]] reference_late reference_early
    set drivers [inner_pins $boundary output]
    if { [llength $drivers] != 1 } {
      puts "tile budgets: no single driver at $name"
      incr failures
      continue
    }
    if { $side eq "max" } {
      set starts [get_pins -of_objects [get_property $drivers instance] -filter "direction == input"]
      if { [llength $starts] != 1 } {
        set starts $drivers
      }
    } else {
      set inner [inner_pins $boundary input]
      set starts {}
      foreach pin [get_fanout -from $drivers -flat -pin_levels 1] {
        if { $pin ne $drivers && $pin ni $inner } {
          lappend starts $pin
        }
      }
      if { [llength $starts] > 0 && [llength [lsearch -all -regexp [lmap pin $starts { get_full_name $pin }] {^u_tile_[0-7]/}]] == [llength $starts] } {
        incr hops
        continue
      }
    }
    set worst ""
    foreach start_pin $starts {
      foreach edge {rise fall} {
        set start [get_property $start_pin arrival_${side}_$edge]
        if { ![string is double -strict $start] || abs($start) > 1e30 } {
          continue
        }
        foreach path [find_timing_paths -${edge}_through $start_pin -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
          if { [$path is_output_delay] } {
            continue
          }
          set end [get_full_name [get_property $path endpoint]]
          if { $side eq "min" && [regexp {^u_tile_[0-7]/} $end] } {
            continue
          }
          set delay [expr { [ps [$path data_arrival_time]] - $start }]
          if { $side eq "max" } {
            set top [expr { $delay + [ps [$path margin]] + $reference_early - [ps [$path target_clk_delay]] }]
            set excess [expr { $top - $figure }]
          } else {
            set top [expr { $delay - [ps [$path margin]] + $reference_late - [ps [$path target_clk_delay]] }]
            set excess [expr { $figure - $top }]
          }
          if { $worst eq "" || $excess > [lindex $worst 0] } {
            set worst [list $excess $top $figure $name $end]
          }
        }
      }
    }
    if { $worst eq "" } {
      incr constant
      lappend untimed $port
      continue
    }
    dict lappend rows $tile,output $worst
  }
}

# worst pins of each tile, both ways
set word [dict get {max over min under} $side]
puts [format "tile budgets %s %s: the top's side at every judged tile pin against the tile's -%s figure" $label $side $side]
foreach tile $tiles {
  set means [dict get $sums $tile]
  set mean [expr { [tcl::mathop::+ {*}$means] / [llength $means] }]
  set line [format "  %-8s mean of %d registers %.1f ps, reference" $tile [llength $means] $mean]
  foreach reference $references {
    lassign [dict get $arrivals $tile $reference] reference_late reference_early
    append line [format " late %.1f early %.1f ps" $reference_late $reference_early]
  }
  puts $line
  foreach direction {input output} {
    if { ![dict exists $rows $tile,$direction] } {
      puts "tile budgets: no timed $direction pin at $tile"
      incr failures
      continue
    }
    set sorted [lsort -real -decreasing -index 0 [dict get $rows $tile,$direction]]
    set count 0
    foreach row $sorted {
      if { [lindex $row 0] > 0 } {
        incr count
        lappend beyond $row
      }
    }
    set worst [lmap row [lrange $sorted 0 2] { format "%.1f/%g %s" [lindex $row 1] [lindex $row 2] [lindex $row 3] }]
    puts [format "    %-6s %3d pins, %3d %s, worst %s" $direction [llength $sorted] $count $word [join $worst ", "]]
  }
}
puts "  side/figure in ps; $unloaded inputs without a load in the tile, $hops outputs wired straight to a tile pin, $skipped pins not judged in this session"
puts "  $constant pins held constant or without a timed path in this mode: [port_list [lsort -unique $untimed] {}]"

# The worst pins beyond their figure, with the register on the top's side.
# An input's register is the startpoint of its path, or the pin's driver
# where no check is timed through the pin in this mode.
foreach row [lrange [lsort -real -decreasing -index 0 $beyond] 0 19] {
  lassign $row excess top figure name end
  if { $end eq "" } {
    set path [lindex [find_timing_paths -through [get_pins $name] -path_delay $side -group_path_count 1] 0]
    if { $path ne "" } {
      set end "from [get_full_name [get_property $path startpoint]]"
    } else {
      set end "driven by [get_full_name [single_driver [lindex [inner_pins [get_pins $name] input] 0]]]"
    }
  } else {
    set end "to $end"
  }
  puts [format "  %s: %s %.1f ps against %g, %s" $word $name $top $figure $end]
}

# every pin beyond its figure, by name, for the bad inputs' comparison
if { [info exists env(FLAT_PATHS)] } {
  set file [open $env(FLAT_PATHS) w]
  foreach name [lsort -ascii [lmap row $beyond { lindex $row 3 }]] {
    puts $file $name
  }
  close $file
}

if { [llength $beyond] > 0 } {
  incr failures
}
if { $failures > 0 } {
  set judged [tcl::mathop::+ 0 {*}[lmap {key list} $rows { llength $list }]]
  puts "FAIL tile budgets $label $side: [llength $beyond] of $judged judged pins $word their -$side figure"
  exit 1
}
puts "PASS tile budgets $label $side"
