foreach library $env(STRUCTURE_LIBS) {
  read_liberty $library
}
read_verilog $env(ENGINE_NETLIST)
link_design spmspv_engine

set failures {}
set unlinked {}
foreach cell [get_cells *] {
  if { [get_property $cell liberty_cell] in {"" NULL} } {
    lappend unlinked [get_full_name $cell]
  }
}
if { [llength $unlinked] > 0 } {
  puts "tile structure: [llength $unlinked] instances without a library cell, first [lindex $unlinked 0]"
  exit 1
}
set tiles [lsort [lmap cell [get_cells u_tile_*] { get_full_name $cell }]]
if { [llength $tiles] != 8 } {
  puts "tile structure: [llength $tiles] tile instances, not 8"
  exit 1
}

# Pins let through although they do not face one register. Every entry must
# still fail the structure rule, or the check fails on it as stale.
set admitted {
  out_valid "enables the merge queue's entry clock gates and steps its write pointer and count, and takes an output budget of its own"
}

# A register whose only gate ahead of D is its unit's synchronous reset
# counts as facing the pin, because the kit has no flop with a synchronous
# reset. Each unit's reset register, from the engine's reset pipeline.
set unit_resets {
  u_core_control     control_rst_n
  u_vector_broadcast broadcast_rst_n
  u_load_demux       demux_rst_n
  u_merge            merge_rst_n
}

# Pins held constant by a mode must be held by set_case_analysis in both
# levels' constraints, and are named rather than checked.
proc held_ports { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set ports {}
  foreach {line names} [regexp -all -inline -line {^\s*set_case_analysis\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
    lappend ports {*}$names
  }
  return $ports
}
set tile_held [held_ports $env(TILE_SDC)]
set engine_held [held_ports $env(ENGINE_SDC)]
if { [llength $tile_held] == 0 || [llength $engine_held] == 0 } {
  puts "tile structure: no set_case_analysis read from $env(TILE_SDC) or $env(ENGINE_SDC)"
  exit 1
}
set named [dict create clk "clock" scan_in "scan chain, timed in shift" scan_out "scan chain, timed in shift"]
foreach port $tile_held {
  dict set named $port "held constant by the mode"
}

proc bus_name { pin_name } {
  regsub {\[[0-9]+\]$} $pin_name {} name
  return $name
}

proc register_name { cell_name } {
  regsub {\$_[A-Z0-9_]+$} $cell_name {} name
  return $name
}

proc library_cell { pin } {
  return [get_property [get_property $pin instance] liberty_cell]
}

proc is_register { cell } {
  return [expr { [get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro] }]
}

proc is_repeater { cell } {
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

proc describe { pin } {
  if { [get_property $pin is_port] } {
    return "port [get_full_name $pin]"
  }
  return "[get_full_name $pin] ([get_name [library_cell $pin]])"
}

proc leaf_pins { net direction } {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { ![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction } {
      lappend pins $pin
    }
  }
  return $pins
}

# Walks back from an input pin through buffers and inverters, and returns
# the first other driver, or the reason none was found, with the number of
# repeaters passed and whether they invert.
proc source_of { pin } {
  set repeaters 0
  set inverted 0
  while { $repeaters < 1000 } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return [list none "no net" $repeaters $inverted]
    }
    set drivers [concat [leaf_pins $net output] [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if { [llength $drivers] != 1 } {
      return [list none "[llength $drivers] drivers on [get_full_name $net]" $repeaters $inverted]
    }
    set driver [lindex $drivers 0]
    if { [get_property $driver is_port] } {
      return [list port $driver $repeaters $inverted]
    }
    set cell [library_cell $driver]
    if { [is_repeater $cell] } {
      set pin [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
      incr repeaters
      set inverted [expr { $inverted ^ [get_property $cell is_inverter] }]
      continue
    }
    if { [is_register $cell] } {
      return [list register $driver $repeaters $inverted]
    }
    return [list gate $driver $repeaters $inverted]
  }
  return [list none "a loop of repeaters" $repeaters $inverted]
}

# Walks forward from a driver pin through buffers and inverters, and returns
# every other load reached.
proc loads_of { driver } {
  set loads {}
  set pending [list $driver]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending pin]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads $port
    }
    foreach load [leaf_pins $net input] {
      if { [is_repeater [library_cell $load]] } {
        if { [llength $loads] + [llength $pending] > 100000 } {
          error "runaway repeater tree from [get_full_name $driver]"
        }
        lappend pending [get_pins -of_objects [get_property $load instance] -filter "direction == output"]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc is_data_pin { pin } {
  return [expr { ![get_property $pin is_port] && [get_name $pin] eq "D" && [is_register [library_cell $pin]] }]
}

# Whether the other input at the given value holds the gate's output
# whatever the first input does. The Liberty function is evaluated in Tcl.
proc forces_output { gate first other value } {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set function [get_property [get_property $output liberty_port] function]
  set expression [string map {* && + || ! !} $function]
  set results {}
  foreach input {0 1} {
    set substituted [regsub -all "\\m$first\\M" $expression $input]
    set substituted [regsub -all "\\m$other\\M" $substituted $value]
    if { [catch { expr $substituted } result] } {
      return 0
    }
    lappend results [expr { $result ? 1 : 0 }]
  }
  return [expr { [lindex $results 0] == [lindex $results 1] }]
}

# whether a register's output pin gives the complement of its state
proc inverting_output { pin } {
  return [regexp {^\s*(!|IQN\M)} [get_property [get_property $pin liberty_port] function]]
}

# A load that is a unit's synchronous reset gate ahead of register data pins
# alone returns the reset register and the registers behind the gate. Any
# other load returns an empty reset and, where it is a gate that a reset
# register holds, the reason it does not count.
proc reset_gate { load } {
  global unit_resets
  set gate [get_property $load instance]
  set inputs [get_pins -of_objects $gate -filter "direction == input"]
  if { [is_repeater [library_cell $load]] || [llength $inputs] != 2 } {
    return {"" {} ""}
  }
  set other [lsearch -inline -not -exact $inputs $load]
  lassign [source_of $other] kind driver repeaters inverted
  if { $kind ne "register" } {
    return {"" {} ""}
  }
  set reset [register_name [get_full_name [get_property $driver instance]]]
  if { $reset ni [dict values $unit_resets] } {
    return {"" {} ""}
  }

  # The reset registers hold 0 while their reset is asserted.
  set asserted [expr { [inverting_output $driver] ^ $inverted }]
  if { ![forces_output $gate [get_name $load] [get_name $other] $asserted] } {
    return [list "" {} "a gate on $reset that does not hold its output while $reset is asserted"]
  }
  set loads [loads_of [get_pins -of_objects $gate -filter "direction == output"]]
  if { [llength $loads] == 0 } {
    return [list "" {} "a gate held by $reset that loads nothing"]
  }
  set registers {}
  foreach register $loads {
    if { ![is_data_pin $register] } {
      return [list "" {} "a gate held by $reset ahead of [describe $register]"]
    }
    set unit [lindex [split [get_full_name $register] .] 0]
    if { ![dict exists $unit_resets $unit] } {
      return [list "" {} "a gate held by $reset ahead of [get_full_name $register], outside the spine units"]
    }
    if { [dict get $unit_resets $unit] ne $reset } {
      return [list "" {} "a gate held by $reset, where $unit resets from [dict get $unit_resets $unit]"]
    }
    lappend registers [register_name [get_full_name [get_property $register instance]]]
  }
  return [list $reset $registers ""]
}

# The verdict on one tile pin: pass or fail, the registers that the pin
# faces, the reset registers of any reset gates between, and what failed.
proc judge { boundary } {
  if { [get_property $boundary direction] eq "input" } {
    lassign [source_of $boundary] kind driver repeaters
    switch $kind {
      register { return [list pass [list [register_name [get_full_name [get_property $driver instance]]]] {} ""] }
      none { return [list fail {} {} "driven by nothing: $driver"] }
      default {
        set through [expr { $repeaters > 0 ? " through $repeaters buffers and inverters" : "" }]
        return [list fail {} {} "driven by [describe $driver]$through"]
      }
    }
  }
  set loads [lsearch -all -inline -not -exact [loads_of $boundary] $boundary]
  if { [llength $loads] == 0 } {
    return [list fail {} {} "loads nothing"]
  }
  set registers {}
  set resets {}
  set others {}
  foreach load $loads {
    if { [is_data_pin $load] } {
      lappend registers [register_name [get_full_name [get_property $load instance]]]
      continue
    }
    if { [get_property $load is_port] } {
      lappend others [describe $load]
      continue
    }
    lassign [reset_gate $load] reset behind reason
    if { $reset ne "" } {
      lappend resets $reset
      lappend registers {*}$behind
    } elseif { $reason ne "" } {
      lappend others "[describe $load], $reason"
    } else {
      lappend others [describe $load]
    }
  }
  if { [llength $others] > 0 } {
    set noun [expr { [llength $others] == 1 ? "load" : "loads" }]
    return [list fail $registers $resets "[llength $others] $noun other than register data: [join [lrange $others 0 2] {; }]"]
  }
  return [list pass [lsort -unique $registers] [lsort -unique $resets] ""]
}

# register names without bit and loop indices, for the table
proc families { registers } {
  return [lsort -unique [lmap register $registers { regsub -all {\[[0-9]+\]} $register {} }]]
}

# Counts by pin name and in all, and what each pin name faces. The pins
# count is kept per pin name alone.
proc tally { bus field { note "" } } {
  global rows counts
  dict set rows $bus $field [expr { [dict get $rows $bus $field] + 1 }]
  if { $field ne "pins" } {
    dict incr counts $field
  }
  if { $note ne "" } {
    dict set rows $bus note $note
  }
}

proc faces { bus registers resets } {
  global rows
  dict set rows $bus registers [lsort -unique [concat [dict get $rows $bus registers] [families $registers]]]
  dict set rows $bus resets [lsort -unique [concat [dict get $rows $bus resets] $resets]]
}

# every pin of every tile
set rows {}
set counts [dict create checked 0 passed 0 reset 0 admitted 0 named 0 failed 0]
set details {}
set pins 0
foreach tile $tiles {
  foreach boundary [get_pins $tile/*] {
    incr pins
    set name [get_full_name $boundary]
    set direction [get_property $boundary direction]
    set bus [bus_name [get_name $boundary]]
    if { ![dict exists $rows $bus] } {
      dict set rows $bus [dict create direction $direction pins 0 passed 0 reset 0 admitted 0 named 0 failed 0 \
        note "" registers {} resets {}]
    }
    tally $bus pins

    if { [dict exists $named $bus] } {
      set reason [dict get $named $bus]
      if { $bus in $tile_held } {
        lassign [source_of $boundary] kind driver
        if { $kind ne "port" || [get_full_name $driver] ni $engine_held } {
          lappend failures "FAIL $name $direction: held by the tile's constraints, but not driven from a port that the engine's constraints hold"
          tally $bus failed
          continue
        }
        set reason "$reason, from port [get_full_name $driver]"
      }
      tally $bus named $reason
      continue
    }

    dict incr counts checked
    lassign [judge $boundary] verdict registers resets detail
    if { [dict exists $admitted $bus] } {
      if { $verdict eq "fail" } {
        tally $bus admitted [dict get $admitted $bus]
        lappend details "  admitted $name: $detail"
      } else {
        lappend failures "FAIL $name $direction: admitted, but faces [join [families $registers] {, }] alone (stale entry)"
        tally $bus failed
      }
      continue
    }
    if { $verdict eq "fail" } {
      lappend failures "FAIL $name $direction: $detail"
      tally $bus failed
      continue
    }
    tally $bus passed
    faces $bus $registers $resets
    if { [llength $resets] > 0 } {
      tally $bus reset
      lappend details "  reset gate $name: [join $registers {, }] behind reset [join $resets {, }]"
    }
  }
}

# table entries that match no tile pin
set buses [dict keys $rows]
foreach bus [concat [dict keys $admitted] $tile_held] {
  if { $bus ni $buses } {
    lappend failures "FAIL $bus: listed, but no tile has that pin"
    dict incr counts failed
  }
}

puts "tile structure details"
foreach line $details {
  puts $line
}

puts "tile structure: the top's side of every pin of [llength $tiles] tiles, $env(ENGINE_NETLIST)"
puts [format "  %-12s %-6s %5s %6s %5s %8s %5s %6s  %s" pin dir pins passed reset admitted named failed note]
foreach bus [lsort $buses] {
  set row [dict get $rows $bus]
  set note [dict get $row note]
  if { $note eq "" && [llength [dict get $row registers]] > 0 } {
    set note [join [dict get $row registers] ", "]
    if { [llength [dict get $row resets]] > 0 } {
      append note ", reset [join [dict get $row resets] {, }]"
    }
  }
  puts [format "  %-12s %-6s %5d %6d %5d %8d %5d %6d  %s" $bus {*}[lmap field {direction pins passed reset admitted named failed} { dict get $row $field }] $note]
}
foreach line $failures {
  puts $line
}
puts [format "  %d pins, %d checked: %d passed (%d of them behind their unit's reset gate), %d admitted, %d failed; %d named as constant, clock or scan" \
  $pins {*}[lmap field {checked passed reset admitted failed named} { dict get $counts $field }]]
if { [llength $failures] > 0 } {
  puts "FAIL tile structure: [llength $failures] pins"
  exit 1
}
puts "PASS tile structure"
