# One mode and one corner a session, as sign-off times them. The ECO's
# endpoints are the register and port inputs in the fanout of the nets that
# it routed, with the data pins of registers on the clock leaves that it
# routed. The 1.0 engine is timed at those of them that it has.
foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)
read_spef $env(DESIGN_SPEF)
set ::clock_tree_built 1
read_sdc $env(DESIGN_SDC)
set_propagated_clock [all_clocks]

set label "$env(ENDPOINT_DESIGN) $env(SIGNOFF_MODE) $env(ENDPOINT_CORNER)"
set stream [open $env(ENDPOINT_LIST)]
set names [split [string trim [read $stream]] "\n"]
close $stream

# the list holds net names when it is made, and pin names when it is read
if { $env(ENDPOINT_FROM) == "nets" } {
  set pin_names {}
  foreach pin [get_fanout -from [get_nets -quiet $names] -endpoints_only] {
    set name [get_full_name $pin]

    # a register on a clock leaf that was routed again, by its data pins
    if { [regsub {/CLK$} $name "" instance] } {
      foreach data {D SI SE} {
        if { [get_pins -quiet $instance/$data] != "" } {
          lappend pin_names $instance/$data
        }
      }
    } else {
      lappend pin_names $name
    }
  }
  set pin_names [lsort -unique $pin_names]
  set stream [open $env(ENDPOINT_OUT) w]
  puts $stream [join $pin_names "\n"]
  close $stream
} else {
  set pin_names $names
}

set endpoints {}
foreach name $pin_names {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin != "" } {
    lappend endpoints $pin
  }
}

proc worst { endpoints property } {
  set worst ""
  set where ""
  foreach pin $endpoints {
    set slack [get_property $pin $property]
    if { $slack == "INF" || $slack == "" } {
      continue
    }
    if { $worst == "" || $slack < $worst } {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if { $worst == "" } {
    return "none timed"
  }
  return [format "%+.1f ps at %s" $worst $where]
}

puts "endpoints $label: [llength $endpoints] of [llength $pin_names] listed"
puts "setup $label: [worst $endpoints slack_max]"
puts "hold $label: [worst $endpoints slack_min]"
