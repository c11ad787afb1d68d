source $env(TIMER_SETTINGS)

# design
foreach lef $env(SLACK_LEFS) {
  read_lef $lef
}
foreach library $env(SLACK_LIBS) {
  read_liberty $library
}
read_verilog $env(SLACK_NETLIST)
link_design $env(SLACK_TOP)
set ::clock_tree_built 1
if { [info exists env(SLACK_SPEF)] } {
  read_spef $env(SLACK_SPEF)
}
set ::env(SIGNOFF_MODE) $env(SLACK_MODE)
foreach sdc $env(SLACK_SDC) {
  read_sdc $sdc
}
if { [info exists env(SLACK_SPEF)] } {
  read_spef $env(SLACK_SPEF)
  report_parasitic_annotation
}
set_propagated_clock [all_clocks]

# The level's budgets count from the mean clock arrival at its port
# registers, which a model does not hold. The flat session measures that
# arrival and the check hands the same figure to the model's session, so
# that both take the port delays from one edge.
set offsets {}
if { [info exists env(SLACK_OFFSET_CLOCKS)] } {
  foreach clock $env(SLACK_OFFSET_CLOCKS) {
    set ::env(MODEL_OFFSET_$clock) [mean_clock_arrival $clock]
    lappend offsets $clock $::env(MODEL_OFFSET_$clock)
  }
}
if { [info exists env(SLACK_PORT_SDC)] } {
  foreach sdc $env(SLACK_PORT_SDC) {
    read_sdc $sdc
  }
}

# Each port gets the worst slack of its paths for every clock on the far
# side: the capturing clock of an input's paths and the launching clock of
# an output's. A port with no timed path is listed as untimed, so that the
# comparison can tell it from a port that is missing.
set out [open $env(SLACK_OUT) w]
puts $out "session $env(SLACK_TOP) $env(SLACK_MODE)"
foreach {clock offset} $offsets {
  puts $out [format "offset %s %.2f" $clock $offset]
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set timed 0
  foreach clock $clocks {
    foreach {kind delay} {setup max hold min} {
      if { $direction eq "input" } {
        set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay]
      } else {
        set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay]
      }
      set worst {}
      foreach end $ends {
        set slack [get_property $end slack]
        if { [string is double -strict $slack] && ($worst eq {} || $slack < $worst) } {
          set worst $slack
        }
      }
      if { $worst ne {} } {
        puts $out [format "slack %s %s %s %.2f" $name $kind $clock $worst]
        incr timed
      }
    }
  }
  if { $timed == 0 } {
    puts $out "untimed $name"
  }
}
puts $out "end"
close $out
puts "port slack: [llength [get_ports *]] ports written to $env(SLACK_OUT)"
