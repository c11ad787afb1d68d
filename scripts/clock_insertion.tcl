source [file join [file dirname [info script]] flat_read.tcl]

set corner $env(FLAT_CORNER)
set insertion_limit 595.0
set skew_limit 100.0
set failures $parasitics_failed

if { !$::clock_tree_built } {
  puts "clock insertion $corner: the netlists have no clock tree yet, so these figures are of unbuffered nets"
}
set_propagated_clock [all_clocks]

# SRAM clock pins hang on the same tree but are no registers, so they are
# held to the insertion limit and left out of the skew
proc is_sink { pin } {
  set cell [get_property $pin instance]
  if { [get_property [get_property $cell liberty_cell] name] in $::sram_cells } {
    return 0
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if { [get_property $output is_clock] } {
      return 0
    }
  }
  return 1
}

# the clock pins from a sink back to the clock source, sink first
proc clock_path { pin } {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  return [$path pins]
}

# tile registers
set sram_latest -1e9
set sram_count 0
set count 0
set late_sum 0.0
set latest -1e9
set earliest 1e9
set per_tile {}
set top_latest -1e9
set top_count 0
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if { ![regexp {^(u_tile_[0-7])/} $name -> tile] } {
    # the top's own registers are held to the insertion limit too
    if { [is_sink $pin] && [get_property $pin arrival_max_rise] ne "" } {
      incr top_count
      if { [get_property $pin arrival_max_rise] > $top_latest } {
        set top_latest [get_property $pin arrival_max_rise]
        set top_latest_pin $pin
      }
    }
    continue
  }
  if { ![is_sink $pin] } {
    if { [get_property [get_property [get_property $pin instance] liberty_cell] name] in $::sram_cells } {
      incr sram_count
      set sram_latest [expr { max($sram_latest, [get_property $pin arrival_max_rise]) }]
    }
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" } {
    puts "clock insertion $corner: no clock arrival at $name"
    exit 1
  }
  incr count
  set late_sum [expr { $late_sum + $late }]
  if { $late > $latest } {
    set latest $late
    set latest_pin $pin
  }
  if { $early < $earliest } {
    set earliest $early
    set earliest_pin $pin
  }
  if { ![dict exists $per_tile $tile] } {
    dict set per_tile $tile [list $early $late 0]
  }
  lassign [dict get $per_tile $tile] low high sinks
  dict set per_tile $tile [list [expr { min($low, $early) }] [expr { max($high, $late) }] [incr sinks]]
}
if { $count == 0 || [dict size $per_tile] != 8 } {
  puts "clock insertion $corner: registers found in [dict size $per_tile] tiles, not 8"
  exit 1
}

# The two extreme sinks share the trunk up to their last common pin, whose own
# early and late spread is no skew between them and is taken off.
set common_credit 0.0
set common_name "none"
set early_path [clock_path $earliest_pin]
foreach pin [clock_path $latest_pin] {
  if { [lsearch -exact $early_path $pin] >= 0 } {
    set common_credit [expr { [get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise] }]
    set common_name [get_full_name $pin]
    break
  }
}
set skew [expr { $latest - $earliest - $common_credit }]

if { max($latest, $sram_latest, $top_latest) >= $insertion_limit } {
  incr failures
}
if { $skew >= $skew_limit } {
  incr failures
}
puts [format "clock insertion %s: %d tile registers, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  $corner $count $latest $insertion_limit $skew $skew_limit]
puts [format "  latest  %.1f ps at %s" $latest [get_full_name $latest_pin]]
puts [format "  earliest %.1f ps at %s" $earliest [get_full_name $earliest_pin]]
puts [format "  common point %s, %.1f ps taken off" $common_name $common_credit]
puts [format "  %d SRAM clock pins, latest %.1f ps, held to the insertion limit but not to the skew" $sram_count $sram_latest]
if { $top_count == 0 } {
  puts "clock insertion $corner: no register of the top found"
  exit 1
}
puts [format "  %d top registers, latest %.1f ps at %s, held to the insertion limit" $top_count $top_latest [get_full_name $top_latest_pin]]
foreach tile [lsort [dict keys $per_tile]] {
  lassign [dict get $per_tile $tile] low high sinks
  puts [format "  %-8s %5d registers, early %.1f ps, late %.1f ps" $tile $sinks $low $high]
}

# clk_core_out against the engine's port registers, in the window that
# sign-off allows the port registers themselves around the same mean
set period [get_property [get_clocks clk_core] period]
set port_window [expr { max(0.05 * $period, 30.0) }]
set port_registers {}
foreach register [concat \
    [get_fanout -from [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {mat_ready vec_ready res_valid res_data[*]}] -startpoints_only -only_cells]] {
  if { [get_full_name $register] eq "" } {
    continue
  }
  foreach pin [get_pins -of_objects $register -filter "is_register_clock == true"] {
    lappend port_registers $pin
  }
}
set port_registers [lsort -unique $port_registers]
if { [llength $port_registers] == 0 } {
  puts "clock insertion $corner: no port registers found"
  exit 1
}
set sum 0.0
foreach pin $port_registers {
  set sum [expr { $sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
}
set mean [expr { $sum / [llength $port_registers] }]
set forwarded [get_property [get_ports clk_core_out] arrival_max_rise]
set forwarded_early [get_property [get_ports clk_core_out] arrival_min_rise]
if { $forwarded eq "" } {
  puts "clock insertion $corner: no clock arrival at clk_core_out"
  exit 1
}
set forwarded [expr { ($forwarded + $forwarded_early) / 2.0 }]
set offset [expr { $forwarded - $mean }]
if { abs($offset) > $port_window } {
  incr failures
}
puts [format "clk_core_out %s: %.1f ps against a mean of %.1f ps over %d port registers, %+.1f ps (window %.1f)" \
  $corner $forwarded $mean [llength $port_registers] $offset $port_window]

if { $failures > 0 } {
  puts "FAIL clock insertion $corner"
  exit 1
}
puts "PASS clock insertion $corner"
