foreach library $env(REACH_LIBS) {
  read_liberty $library
}
read_verilog $env(ENGINE_NETLIST)
link_design spmspv_engine

set unlinked 0
foreach cell [get_cells *] {
  if { [get_property $cell liberty_cell] in {"" NULL} } {
    incr unlinked
  }
}
if { $unlinked > 0 } {
  puts "reset reach: $unlinked instances without a library cell"
  exit 1
}

# Registers whose D pin the asserted core reset may reach: the
# synchronizer's own stages, the spine reset register, which takes the
# synchronized reset into the pipeline, and the first stage of the APB
# domain's synchronizer of CORE_RESET.
set synchronizer {^u_core_reset_sync\.}
set data_loads {
  {^u_core_reset_sync\.}               "core reset synchronizer stage"
  {^spine_rst_n$}                      "spine reset register"
  {^u_apb_regs\.u_reset_sync\.meta$}   "APB synchronizer of the core reset, first stage"
}

# The port gates are found as the registers that the core reset clears.
# Each drives its pin through an AND with the unit's ready or valid
# register, and reset_seen feeds open, so behind a gate these ports and D of
# the gate's own registers are allowed as well.
set admitted_ports {mat_ready vec_ready res_valid}

proc register_name { cell_name } {
  regsub {\$_[A-Z0-9_]+$} $cell_name {} name
  return $name
}

proc library_cell { pin } {
  return [get_property [get_property $pin instance] liberty_cell]
}

proc is_repeater { cell } {
  return [expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }]
}

# the input pins of a library cell by the role of their timing arcs
proc pin_roles { cell } {
  global role_cache
  set key [get_name $cell]
  if { [info exists role_cache($key)] } {
    return $role_cache($key)
  }
  set roles [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    switch -glob -- $role {
      "Reg Set/Clr" { dict set roles $from asynchronous }
      "Reg Clk to Q" { dict set roles $from clock }
      "Latch*" { dict set roles latch 1 }
      "setup" { if { ![dict exists $roles $to] } { dict set roles $to data } }
    }
  }
  set role_cache($key) $roles
  return $roles
}

proc is_register { cell } {
  set roles [pin_roles $cell]
  return [expr { ![get_property $cell is_clock_gate] && ![get_property $cell is_macro] \
    && ![dict exists $roles latch] && "clock" in [dict values $roles] }]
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

proc driver_of { net } {
  set drivers [concat [leaf_pins $net output] [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if { [llength $drivers] != 1 } {
    return ""
  }
  return [lindex $drivers 0]
}

proc describe { pin } {
  if { [get_property $pin is_port] } {
    return "port [get_full_name $pin]"
  }
  return "[get_full_name $pin] ([get_name [library_cell $pin]])"
}

# start nets
set registers {}
foreach cell [get_cells *] {
  if { [regexp $synchronizer [get_full_name $cell]] && [is_register [get_property $cell liberty_cell]] } {
    lappend registers $cell
  }
}
if { [llength $registers] == 0 } {
  puts "reset reach: no register of the core reset synchronizer (u_core_reset_sync) in $env(ENGINE_NETLIST)"
  exit 1
}

# The request is the net that clears the synchronizer, followed back
# through buffers and inverters to the gate that forms it. Tie cells on the
# other asynchronous pins are constants and start nothing.
set starts [dict create]
set start_nets [dict create]
set cleared [dict create]
set request_count 0
foreach register $registers {
  set roles [pin_roles [get_property $register liberty_cell]]
  foreach pin [get_pins -of_objects $register] {
    set port_name [get_name $pin]
    if { [get_property $pin direction] eq "output" } {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        dict set starts [get_full_name $net] "synchronizer output [get_full_name $pin]"
        dict set start_nets [get_full_name $net] $net
      }
      continue
    }
    if { ![dict exists $roles $port_name] || [dict get $roles $port_name] ne "asynchronous" } {
      continue
    }
    set steps 0
    set driver ""
    set net [get_nets -quiet -of_objects $pin]
    while { $net ne "" && $steps < 100 } {
      set driver [driver_of $net]
      if { $driver eq "" || [get_property $driver is_port] || ![is_repeater [library_cell $driver]] } {
        break
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]]
      incr steps
    }
    if { $net eq "" || $driver eq "" } {
      puts "reset reach: the asynchronous pin [get_full_name $pin] has no single driver"
      exit 1
    }
    if { ![get_property $driver is_port] && [llength [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]] == 0 } {
      continue
    }
    dict lappend cleared [get_full_name $net] [get_full_name $pin]
    dict set starts [get_full_name $net] "reset request from [describe $driver]"
    dict set start_nets [get_full_name $net] $net
    incr request_count
  }
}
if { $request_count == 0 } {
  puts "reset reach: no reset request drives the asynchronous pins of the core reset synchronizer"
  exit 1
}

puts "reset reach: start nets"
foreach {name reason} $starts {
  if { [dict exists $cleared $name] } {
    append reason ", at [join [dict get $cleared $name] {, }]"
  }
  puts "  $name: $reason"
}

# Forward through every combinational gate from the given nets. Each net
# keeps its way, the start net and the cell outputs passed to reach it, so
# that a failure can show it. Behind a port gate (gate names the gate's
# instance) the gated output ports and D of the gate's own registers are
# loads of the rule too, the latter judged once every cleared register is
# known.
set failures [dict create]
set counts [dict create]
set cleared [dict create]
set own_gate_loads {}
set passed [dict create start 0 gate 0]

proc fail_load { load kind way } {
  global failures
  if { ![dict exists $failures $load] } {
    dict set failures $load [list $kind $way]
  }
}

proc follow { starts gate } {
  global data_loads admitted_ports synchronizer failures counts cleared own_gate_loads passed
  set pending {}
  set ways [dict create]
  foreach {net way} $starts {
    lappend pending $net
    dict set ways [get_full_name $net] $way
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    set way [dict get $ways [get_full_name $net]]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      if { $gate ne "" && [get_name $port] in $admitted_ports } {
        dict lappend counts "output port behind a port gate" [get_name $port]
      } else {
        fail_load [describe $port] "output port" $way
      }
    }
    foreach load [leaf_pins $net input] {
      set cell [library_cell $load]
      set instance [get_property $load instance]
      set port_name [get_name $load]
      if { [get_property $cell is_clock_gate] } {
        set roles [pin_roles $cell]
        set kind [expr { [dict exists $roles $port_name] && [dict get $roles $port_name] eq "clock" ? "clock gate clock" : "clock gate enable ($port_name)" }]
        fail_load [describe $load] $kind $way
        continue
      }
      if { [get_property $cell is_macro] } {
        fail_load [describe $load] "macro or partition pin" $way
        continue
      }
      set roles [pin_roles $cell]
      if { [dict exists $roles latch] } {
        fail_load [describe $load] "latch pin" $way
        continue
      }
      if { [is_register $cell] } {
        set name [register_name [get_full_name $instance]]
        set role [expr { [dict exists $roles $port_name] ? [dict get $roles $port_name] : "other" }]
        if { $role eq "asynchronous" } {
          dict lappend counts "asynchronous clear or set" $name
          if { ![regexp $synchronizer $name] && ![dict exists $cleared $name] } {
            dict set cleared $name [list $instance $port_name $way]
          }
          continue
        }
        if { $role eq "data" && $port_name eq "D" } {
          set allowed ""
          foreach {pattern label} $data_loads {
            if { [regexp $pattern $name] } {
              set allowed $label
              break
            }
          }
          if { $allowed ne "" } {
            dict lappend counts "D of $allowed" $name
            continue
          }
          if { $gate ne "" && [gate_of $name] eq $gate } {
            lappend own_gate_loads [list [describe $load] $name $way]
            continue
          }
          fail_load [describe $load] "register D pin" $way
          continue
        }
        set kind [expr { $role eq "clock" ? "register clock pin" : "register $port_name pin" }]
        fail_load [describe $load] $kind $way
        continue
      }
      if { [get_property $cell is_sequential] } {
        fail_load [describe $load] "sequential cell pin" $way
        continue
      }

      # a combinational gate: follow its outputs
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if { $next eq "" || [dict exists $ways [get_full_name $next]] } {
          continue
        }
        lassign $way start steps
        dict set ways [get_full_name $next] [list $start [concat $steps [list [describe $output]]]]
        lappend pending $next
        dict incr passed [expr { $gate eq "" ? "start" : "gate" }]
      }
    }
  }
}

# the instance that holds a register
proc gate_of { name } {
  regsub {\.[^.]+$} $name {} parent
  return [expr { $parent eq $name ? "" : $parent }]
}

set starts {}
foreach {name net} $start_nets {
  lappend starts $net [list $name {}]
}
follow $starts ""

# Every register that the core reset clears asynchronously takes its
# outputs along, and what they reach is judged again, until no new
# register is cleared.
set followed [dict create]
while { 1 } {
  set register ""
  foreach name [dict keys $cleared] {
    if { ![dict exists $followed $name] } {
      set register $name
      break
    }
  }
  if { $register eq "" } {
    break
  }
  lassign [dict get $cleared $register] instance pin way
  lassign $way start steps
  set starts {}
  set nets {}
  foreach output [get_pins -of_objects $instance -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if { $net ne "" } {
      lappend starts $net [list $start [concat $steps [list [describe $output]]]]
      lappend nets [get_full_name $net]
    }
  }
  dict set followed $register "[get_name [get_property $instance liberty_cell]] cleared at $pin, outputs [join $nets {, }]"
  follow $starts [gate_of $register]
}

foreach entry $own_gate_loads {
  lassign $entry load name way
  if { [dict exists $cleared $name] } {
    dict lappend counts "D of a register of its own port gate" $name
  } else {
    fail_load $load "register D pin" $way
  }
}

puts "reset reach: registers cleared by the core reset, outputs followed"
foreach name [lsort [dict keys $followed]] {
  puts "  $name: [dict get $followed $name]"
}
puts "reset reach: [dict get $passed start] gate outputs passed from the start nets, [dict get $passed gate] from the cleared registers, [dict size $failures] loads outside the rule"
foreach kind [lsort [dict keys $counts]] {
  set names [lsort [dict get $counts $kind]]
  puts "  [llength $names] $kind: [join $names {, }]"
}

# The rule's own loads must be found, or the trace has lost its way.
set missing {}
foreach {pattern label} $data_loads {
  if { ![dict exists $counts "D of $label"] } {
    lappend missing $label
  }
}
if { ![dict exists $counts "asynchronous clear or set"] } {
  lappend missing "asynchronous clear or set"
}
foreach port $admitted_ports {
  if { ![dict exists $counts "output port behind a port gate"] || $port ni [dict get $counts "output port behind a port gate"] } {
    lappend missing "port $port behind a port gate"
  }
}

foreach load [lsort [dict keys $failures]] {
  lassign [dict get $failures $load] kind way
  lassign $way start steps
  set through [expr { [llength $steps] == 0 ? "directly" : "through [llength $steps] cells: [join $steps {, }]" }]
  puts "FAIL $load: $kind, reached from $start $through"
}
if { [llength $missing] > 0 } {
  puts "FAIL reset reach: no load of kind [join $missing {, }] reached, so the start nets are not the core reset or a port lacks its gate"
  exit 1
}
if { [dict size $failures] > 0 } {
  puts "FAIL reset reach: [dict size $failures] loads of the asserted core reset outside its clears, reset registers and gated ports"
  exit 1
}
puts "PASS reset reach"
