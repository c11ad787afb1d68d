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
# still fail the structure rule, or the check fails on it as stale, and its
# whole fan-out must be the load set below.
set admitted {
  out_valid "enables the merge queue's entry clock gates and steps its write pointer and count"
}

# The load set of out_valid of tile n: the flops and clock gates of merge
# queue n, with the most gates allowed between the pin and each. The entry
# enable (out_valid && write_ptr == e) is two levels, as the pin's budget
# assumes. The pointer's next state takes the decode and one gate with the
# reset folded in, three cells where synthesis duplicates the decode. The
# 3-bit count + out_valid - pop is a chain of three full adders and the
# reset gate at its top bit.
set queue_loads {
  entry_gate {^u_merge\.g_queue\[QUEUE\]\.g_entry\[[0-9]+\]\.u_entry_gate\.u_icg$} ENA 2
  write_ptr  {^u_merge\.g_queue\[QUEUE\]\.write_ptr\[[0-9]+\]$} D 3
  count      {^u_merge\.g_queue\[QUEUE\]\.count\[[0-9]+\]$} D 4
}

# out_valid is admitted with a budget of its own, which must stand in the
# tile's constraints
set file [open $env(TILE_SDC)]
set tile_constraints [read $file]
close $file
if { ![regexp -line {^\s*set\s+out_valid_budget\s+([0-9.]+)\s*$} $tile_constraints -> out_valid_budget] } {
  puts "tile structure: no out_valid_budget in $env(TILE_SDC)"
  exit 1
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

# The clock port of a library cell and the edge it acts on, from its timing
# arcs: a flop's clock to output arc, or a clock gate's clock to gated clock
# arc. Latches and other cells give no clock port.
proc clock_arc { cell } {
  global clock_arcs
  set key [get_name $cell]
  if { [info exists clock_arcs($key)] } {
    return $clock_arcs($key)
  }
  set result {"" ""}
  set gate [get_property $cell is_clock_gate]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if { [string match "Latch*" $role] } {
      set result {"" ""}
      break
    }
    if { ($role eq "Reg Clk to Q" && !$gate) || ($role eq "combinational" && $gate) } {
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      set result [list [[$arc_set from] name] $edge]
    }
  }
  set clock_arcs($key) $result
  return $result
}

# edge-triggered flops only
proc is_register { cell } {
  return [expr { [lindex [clock_arc $cell] 0] ne "" && ![get_property $cell is_clock_gate] && ![get_property $cell is_macro] }]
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

proc instance_pin { instance port } {
  foreach pin [get_pins -of_objects $instance] {
    if { [get_name $pin] eq $port } {
      return $pin
    }
  }
  return ""
}

# Walks back from the clock pin of a flop or clock gate through buffers,
# inverters and clock gates, and returns "" where it reaches clk_out of the
# PLL on the rising edge, or else what it reached.
proc clock_reason { instance } {
  lassign [clock_arc [get_property $instance liberty_cell]] port edge
  set pin [instance_pin $instance $port]
  if { $port eq "" || $pin eq "" } {
    return "no clock pin"
  }
  set inverted [expr { $edge eq "fall" }]
  for { set steps 0 } { $steps < 1000 } { incr steps } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return "clock pin unconnected"
    }
    set drivers [concat [leaf_pins $net output] [get_ports -quiet -of_objects $net -filter "direction == input"]]
    if { [llength $drivers] != 1 } {
      return "[llength $drivers] drivers on clock net [get_full_name $net]"
    }
    set driver [lindex $drivers 0]
    if { [get_property $driver is_port] } {
      return "clocked from port [get_full_name $driver]"
    }
    set cell [library_cell $driver]
    set source [get_property $driver instance]
    if { [is_repeater $cell] } {
      set pin [get_pins -of_objects $source -filter "direction == input"]
      set inverted [expr { $inverted ^ [get_property $cell is_inverter] }]
      continue
    }
    if { [get_property $cell is_clock_gate] } {
      set pin [instance_pin $source [lindex [clock_arc $cell] 0]]
      continue
    }
    if { [get_name $cell] eq "core_pll" && [get_name $driver] eq "clk_out" } {
      return [expr { $inverted ? "clocked on the falling edge of clk_core" : "" }]
    }
    set net_name [get_full_name $net]
    return "clocked by $net_name from [describe $driver], not clk_core"
  }
  return "a loop on the clock path"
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
    set reason [clock_reason [get_property $register instance]]
    if { $reason ne "" } {
      return [list "" {} "a gate held by $reset ahead of [get_full_name $register], $reason"]
    }
    lappend registers [register_name [get_full_name [get_property $register instance]]]
  }
  return [list $reset $registers ""]
}

# Follows an admitted out_valid through every gate to the flops and clock
# gates that end its fan-out. Returns the loads outside the load set of its
# queue, and the ends and deepest level reached in each group of the set.
proc queue_fanout { boundary queue } {
  global queue_loads
  set levels [dict create]
  set ends [dict create]
  set others {}
  set pending [list [list $boundary 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item pin level
    foreach load [loads_of $pin] {
      if { $load eq $boundary } {
        continue
      }
      if { [get_property $load is_port] } {
        lappend others [describe $load]
        continue
      }
      set cell [library_cell $load]
      if { [get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_macro] } {
        set key [get_full_name $load]
        if { ![dict exists $ends $key] || [dict get $ends $key] < $level } {
          dict set ends $key $level
        }
        continue
      }
      set next [expr { $level + 1 }]
      if { $next > 20 } {
        lappend others "[describe $load] at level $next"
        continue
      }
      foreach output [get_pins -of_objects [get_property $load instance] -filter "direction == output"] {
        set key [get_full_name $output]
        if { ![dict exists $levels $key] || [dict get $levels $key] < $next } {
          dict set levels $key $next
          lappend pending [list $output $next]
        }
      }
    }
  }

  set reached [dict create]
  foreach {name level} $ends {
    set load [get_pins $name]
    set instance [get_property $load instance]
    set instance_name [register_name [get_full_name $instance]]
    set group ""
    foreach {candidate pattern port limit} $queue_loads {
      if { [regexp [string map [list QUEUE $queue] $pattern] $instance_name] } {
        set group $candidate
        break
      }
    }
    if { $group eq "" || [get_name $load] ne $port } {
      set clock [expr { [lindex [clock_arc [get_property $instance liberty_cell]] 0] ne "" ? [clock_reason $instance] : "" }]
      lappend others "[describe $load] at level $level[expr { $clock ne "" ? ", $clock" : "" }]"
      continue
    }
    if { $level > $limit } {
      lappend others "[describe $load] at level $level, over $limit"
      continue
    }
    if { ![is_register [get_property $instance liberty_cell]] && ![get_property [get_property $instance liberty_cell] is_clock_gate] } {
      lappend others "[describe $load], not a flop or clock gate"
      continue
    }
    set reason [clock_reason $instance]
    if { $reason ne "" } {
      lappend others "[describe $load], $reason"
      continue
    }
    dict lappend reached $group $level
  }
  foreach {group pattern port limit} $queue_loads {
    if { ![dict exists $reached $group] } {
      lappend others "no $group of queue $queue reached"
    }
  }
  return [list $others $reached]
}

# The verdict on one tile pin: pass or fail, the registers that the pin
# faces, the reset registers of any reset gates between, and what failed.
proc judge { boundary } {
  if { [get_property $boundary direction] eq "input" } {
    lassign [source_of $boundary] kind driver repeaters
    switch $kind {
      register {
        set register [get_property $driver instance]
        set name [register_name [get_full_name $register]]
        set reason [clock_reason $register]
        if { $reason ne "" } {
          return [list fail [list $name] {} "driven by $name ([get_name [library_cell $driver]]), $reason"]
        }
        return [list pass [list $name] {} ""]
      }
      none { return [list fail {} {} "driven by nothing: $driver"] }
      default {
        set through [expr { $repeaters > 0 ? " through $repeaters buffers and inverters" : "" }]
        set kind [expr { $kind eq "gate" && [get_property [library_cell $driver] is_sequential] ? ", not an edge-triggered flop" : "" }]
        return [list fail {} {} "driven by [describe $driver]$through$kind"]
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
      set register [get_property $load instance]
      set reason [clock_reason $register]
      if { $reason ne "" } {
        lappend others "[describe $load], $reason"
        continue
      }
      lappend registers [register_name [get_full_name $register]]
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
        lassign [queue_fanout $boundary [string range $tile 7 end]] others reached
        if { [llength $others] > 0 } {
          set noun [expr { [llength $others] == 1 ? "load" : "loads" }]
          lappend failures "FAIL $name $direction: admitted, but [llength $others] $noun outside its queue's load set: [join [lrange $others 0 2] {; }]"
          tally $bus failed
          continue
        }
        tally $bus admitted "[dict get $admitted $bus], output budget $out_valid_budget ps"
        set summary [lmap {group levels} $reached { format "%d %s up to %d levels" [llength $levels] $group [tcl::mathfunc::max {*}$levels] }]
        lappend details "  admitted $name: [join $summary {, }]"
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

# reset stages
# Every unit reset register must take D from the register that feeds the
# tiles' reset registers, as the RTL pipelines it, so that the spine units
# leave reset on the same clk_core edge as the tiles they face. The read
# rules of SUM_EXCEPTION after a core reset count on that depth too.
proc previous_stage { register } {
  set data [instance_pin $register D]
  if { $data eq "" } {
    return [list "" "no D pin"]
  }
  lassign [source_of $data] kind driver repeaters inverted
  if { $kind ne "register" } {
    set from [expr { $kind eq "none" ? $driver : [describe $driver] }]
    return [list "" "D from $from"]
  }
  set name [register_name [get_full_name [get_property $driver instance]]]
  if { [inverting_output $driver] ^ $inverted } {
    return [list "" "D from the complement of $name"]
  }
  return [list $name ""]
}

set reset_registers [dict create]
foreach cell [get_cells *] {
  set name [register_name [get_full_name $cell]]
  if { $name in [dict values $unit_resets] } {
    dict lappend reset_registers $name $cell
  }
}

set stage_failures [llength $failures]
set tile_stages {}
set tile_reset_names {}
foreach tile $tiles {
  lassign [source_of [get_pins $tile/rst_n]] kind driver
  if { $kind ne "register" } {
    continue
  }
  set register [get_property $driver instance]
  lappend tile_reset_names [regsub {\[[0-9]+\]$} [register_name [get_full_name $register]] {}]
  lassign [previous_stage $register] stage reason
  if { $stage eq "" } {
    lappend failures "FAIL reset [get_full_name $register]: $reason, not from a register"
  }
  lappend tile_stages $stage
}
set tile_stages [lsort -unique $tile_stages]
set tile_reset_names [join [lsort -unique $tile_reset_names] ", "]
if { [llength $tile_stages] != 1 || $tile_stages eq "{}" } {
  lappend failures "FAIL reset $tile_reset_names: the tiles' reset registers take D from [llength $tile_stages] stages ([join $tile_stages {, }])"
  set tile_stage ""
} else {
  set tile_stage [lindex $tile_stages 0]
}

foreach {unit reset} $unit_resets {
  if { ![dict exists $reset_registers $reset] || [llength [dict get $reset_registers $reset]] != 1 } {
    set found [expr { [dict exists $reset_registers $reset] ? [llength [dict get $reset_registers $reset]] : 0 }]
    lappend failures "FAIL reset $reset: $found registers of that name, not 1"
    continue
  }
  set register [dict get $reset_registers $reset]
  set reason [expr { [is_register [get_property $register liberty_cell]] ? [clock_reason $register] : "not a flop" }]
  if { $reason ne "" } {
    lappend failures "FAIL reset $reset: $reason"
    continue
  }
  lassign [previous_stage $register] stage reason
  if { $stage eq "" || $stage ne $tile_stage } {
    if { $stage ne "" } {
      set reason "D from $stage"
    }
    lappend failures "FAIL reset $reset: $reason, where $tile_reset_names take D from $tile_stage"
    continue
  }
}
if { [llength $failures] == $stage_failures } {
  lappend details "  reset stages: $tile_reset_names and [join [dict values $unit_resets] {, }] take D from $tile_stage"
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
  puts "FAIL tile structure: [llength $failures] [expr { [llength $failures] == 1 ? "failure" : "failures" }]"
  exit 1
}
puts "PASS tile structure"
