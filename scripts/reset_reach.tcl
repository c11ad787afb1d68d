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

# Forward through every combinational gate from the start nets. Each net
# keeps the gate that first reached it, so that a failure can show its way.
set pending {}
set came_from [dict create]
foreach {name net} $start_nets {
  lappend pending $net
  dict set came_from $name ""
}
set counts [dict create]
set failures {}
set gates 0
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  set net_name [get_full_name $net]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend failures [list [describe $port] "output port" $net_name]
  }
  foreach load [leaf_pins $net input] {
    set cell [library_cell $load]
    set instance [get_property $load instance]
    set port_name [get_name $load]
    if { [get_property $cell is_clock_gate] } {
      set roles [pin_roles $cell]
      set kind [expr { [dict exists $roles $port_name] && [dict get $roles $port_name] eq "clock" ? "clock gate clock" : "clock gate enable ($port_name)" }]
      lappend failures [list [describe $load] $kind $net_name]
      continue
    }
    if { [get_property $cell is_macro] } {
      lappend failures [list [describe $load] "macro or partition pin" $net_name]
      continue
    }
    set roles [pin_roles $cell]
    if { [dict exists $roles latch] } {
      lappend failures [list [describe $load] "latch pin" $net_name]
      continue
    }
    if { [is_register $cell] } {
      set role [expr { [dict exists $roles $port_name] ? [dict get $roles $port_name] : "other" }]
      if { $role eq "asynchronous" } {
        dict lappend counts "asynchronous clear or set" [register_name [get_full_name $instance]]
        continue
      }
      if { $role eq "data" && $port_name eq "D" } {
        set name [register_name [get_full_name $instance]]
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
        lappend failures [list [describe $load] "register D pin" $net_name]
        continue
      }
      set kind [expr { $role eq "clock" ? "register clock pin" : "register $port_name pin" }]
      lappend failures [list [describe $load] $kind $net_name]
      continue
    }
    if { [get_property $cell is_sequential] } {
      lappend failures [list [describe $load] "sequential cell pin" $net_name]
      continue
    }

    # a combinational gate: follow its outputs
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if { $next eq "" } {
        continue
      }
      set next_name [get_full_name $next]
      if { ![dict exists $came_from $next_name] } {
        dict set came_from $next_name [list $net_name [describe $output]]
        lappend pending $next
        incr gates
      }
    }
  }
}

# the gates between a start net and the net
proc way_to { net_name } {
  global came_from
  set steps {}
  while { [dict get $came_from $net_name] ne "" } {
    lassign [dict get $came_from $net_name] previous gate
    set steps [linsert $steps 0 $gate]
    set net_name $previous
  }
  return [list $net_name $steps]
}

puts "reset reach: $gates gate outputs passed, [llength $failures] loads outside the rule"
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

foreach failure [lsort -index 0 $failures] {
  lassign $failure load kind net_name
  lassign [way_to $net_name] start steps
  set way [expr { [llength $steps] == 0 ? "directly" : "through [llength $steps] gates: [join $steps {, }]" }]
  puts "FAIL $load: $kind, reached from $start $way"
}
if { [llength $missing] > 0 } {
  puts "FAIL reset reach: no load of kind [join $missing {, }] reached, so the start nets are not the core reset"
  exit 1
}
if { [llength $failures] > 0 } {
  puts "FAIL reset reach: [llength $failures] loads of the asserted core reset outside its clears and reset registers"
  exit 1
}
puts "PASS reset reach"
