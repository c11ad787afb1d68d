source [file join [file dirname [info script]] flat_read.tcl]

set corner $env(FLAT_CORNER)
set label "$env(SIGNOFF_MODE) $corner"
set budget 250.0
set failures $parasitics_failed

# The tile's budgets count from the register that its constraints took as
# the mean arrival at the tile's own sign-off, so that register is read
# from the constraints as sign-off read them.
set file [open $env(TILE_CONSTRAINTS_READ)]
set constraints [read $file]
close $file
if { ![regexp -line {^set_input_delay .* -max .*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints -> reference] } {
  puts "tile budgets: no reference pin in $env(TILE_CONSTRAINTS_READ)"
  exit 1
}
if { !$::clock_tree_built } {
  puts "tile budgets $label: no clock tree yet, so the budgets count from the ideal edge"
}

proc late_arrival { pin } {
  set late -1e30
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if { [string is double -strict $arrival] && abs($arrival) < 1e30 } {
      set late [expr { max($late, $arrival) }]
    }
  }
  return $late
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

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# per tile: the reference's arrival, and the mean over the tile's registers
# at this layout, midway between early and late as the constraints take it
set references {}
foreach tile $tiles {
  set pin [get_pins -quiet "$tile/$reference"]
  if { [llength $pin] != 1 } {
    puts "tile budgets: no reference register $tile/$reference"
    exit 1
  }
  dict set references $tile [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set sums {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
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

# Inputs: the latest arrival at the tile's first loads, after the tile's
# short wire from its pin, against the reference's late arrival, as the
# tile's input delay counts it.
set rows {}
set over {}
set constant 0
set unloaded 0
foreach tile $tiles {
  lassign [dict get $references $tile] reference_late reference_early
  foreach boundary [get_pins $tile/* -filter "direction == input"] {
    set name [get_full_name $boundary]
    if { $name eq "$tile/clk" } {
      continue
    }
    set loads [inner_pins $boundary input]
    if { [llength $loads] == 0 } {
      incr unloaded
      continue
    }
    set arrival -1e30
    foreach load $loads {
      set arrival [expr { max($arrival, [late_arrival $load]) }]
    }
    if { $arrival < -1e29 } {
      incr constant
      continue
    }
    dict lappend rows $tile,input [list [expr { $arrival - $reference_late }] $name]
  }
}

# Outputs: from the input of the tile's buffer at the pin to the capturing
# register or clock gate, with its setup time and its clock's early arrival
# against the reference's early arrival, as the tile's output delay counts
# it. The buffer is counted here, because its delay follows the top's wire,
# where the tile's own sign-off loads it with 4 fF. A pin driven straight
# from a register (scan_out) counts from the register's output.
foreach tile $tiles {
  lassign [dict get $references $tile] reference_late reference_early
  foreach boundary [get_pins $tile/* -filter "direction == output"] {
    set name [get_full_name $boundary]
    set drivers [inner_pins $boundary output]
    if { [llength $drivers] != 1 } {
      puts "tile budgets: no single driver at $name"
      incr failures
      continue
    }
    set start_pin [get_pins -of_objects [get_property $drivers instance] -filter "direction == input"]
    if { [llength $start_pin] != 1 } {
      set start_pin $drivers
    }
    set worst ""
    foreach edge {rise fall} {
      set start [get_property $start_pin arrival_max_$edge]
      if { ![string is double -strict $start] || abs($start) > 1e30 } {
        continue
      }
      foreach path [find_timing_paths -${edge}_through $start_pin -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        if { [$path is_output_delay] } {
          continue
        }
        set side [expr { [ps [$path data_arrival_time]] - $start + [ps [$path margin]]
                         + $reference_early - [ps [$path target_clk_delay]] }]
        if { $worst eq "" || $side > [lindex $worst 0] } {
          set worst [list $side $name [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if { $worst eq "" } {
      incr constant
      continue
    }
    dict lappend rows $tile,output $worst
  }
}

# worst pins of each tile, both ways
puts [format "tile budgets %s: the top's side at every tile pin against %.0f ps" $label $budget]
foreach tile $tiles {
  lassign [dict get $references $tile] reference_late reference_early
  set means [dict get $sums $tile]
  set mean [expr { [tcl::mathop::+ {*}$means] / [llength $means] }]
  puts [format "  %-8s reference late %.1f early %.1f ps, mean of %d registers %.1f ps" \
    $tile $reference_late $reference_early [llength $means] $mean]
  foreach direction {input output} {
    if { ![dict exists $rows $tile,$direction] } {
      puts "tile budgets: no timed $direction pin at $tile"
      incr failures
      continue
    }
    set sorted [lsort -real -decreasing -index 0 [dict get $rows $tile,$direction]]
    set count 0
    foreach row $sorted {
      if { [lindex $row 0] > $budget } {
        incr count
        lappend over $row
      }
    }
    set worst [lmap row [lrange $sorted 0 2] { format "%.1f %s" [lindex $row 0] [lindex $row 1] }]
    puts [format "    %-6s %3d pins, %3d over, worst %s" $direction [llength $sorted] $count [join $worst ", "]]
  }
}
puts "  $unloaded inputs without a load in the tile, $constant pins held constant or without a timed path in this mode"

# the worst pins over the budget, with their spine register
foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  lassign $row side name end
  if { $end eq "" } {
    set path [lindex [find_timing_paths -through [get_pins $name] -path_delay max -group_path_count 1] 0]
    set end "from [get_full_name [get_property $path startpoint]]"
  } else {
    set end "to $end"
  }
  puts [format "  over: %s %.1f ps, %s" $name $side $end]
}

if { [llength $over] > 0 } {
  incr failures
}
if { $failures > 0 } {
  puts "FAIL tile budgets $label: [llength $over] pins over $budget ps"
  exit 1
}
puts "PASS tile budgets $label"
