source [file join [file dirname [info script]] flat_read.tcl]

set mode $env(SIGNOFF_MODE)
set corner $env(FLAT_CORNER)
switch $corner {
  SS { set main_side max }
  FF { set main_side min }
  default {
    puts "flat timing: unknown corner $corner"
    exit 1
  }
}
set check_name {max setup min hold}
set label "$mode $corner"
set clocks [expr { $::clock_tree_built ? "propagated clocks" : "ideal clocks, no tree yet" }]
set failures $parasitics_failed

proc worst_through { side pins } {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc at_port { path } {
  return [expr { [get_property [get_property $path startpoint] is_port] ||
                 [get_property [get_property $path endpoint] is_port] }]
}

# setup and hold at every corner, as at sign-off
foreach side {max min} {
  set check [dict get $check_name $side]
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $worst] == 0 } {
    puts "flat timing: no $check path found"
    exit 1
  }
  set wns [get_property [lindex $worst 0] slack]
  set port_wns ""
  foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if { $port_wns eq "" || $slack < $port_wns } {
        set port_wns $slack
      }
    }
  }
  set tns 0.0
  set failing 0
  set port_failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
    set tns [expr { $tns + [get_property $path slack] }]
    if { [at_port $path] } {
      incr port_failing
    }
  }
  if { $wns < 0 } {
    incr failures
  }
  puts [format "flat %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (%s)" \
    $label $check $wns $tns $failing $clocks]
  puts [format "  at the engine ports: %s, %d failing endpoints" \
    [expr { $port_wns eq "" ? "no timed path" : [format "worst %.1f ps" $port_wns] }] $port_failing]
}

set paths $env(FLAT_PATHS)
file delete $paths
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 20 -format end >> $paths
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
}

# tile boundary, both ways
foreach side {max min} {
  set check [dict get $check_name $side]
  set boundary {}
  foreach tile $tiles {
    set row $tile
    foreach direction {input output} {
      set pins [get_pins $tile/* -filter "direction == $direction"]
      set worst [worst_through $side $pins]
      if { $worst eq "" } {
        lappend row -
        continue
      }
      lassign $worst slack start end
      lappend row [format %.1f $slack]
      if { $slack < 0 } {
        incr failures
        puts [format "  %s %s boundary %s: %.1f ps, %s -> %s" $tile $check $direction $slack $start $end]
      }
    }
    lappend boundary $row
  }
  puts "boundary $label $check: worst slack into and out of each tile (ps)"
  foreach row $boundary {
    puts [format "  %-8s in %8s  out %8s" {*}$row]
  }
}

# Pll interface. Lock must be timed at setup, and the divider too in func.
# In shift test_mode holds the divider at 9, so its paths are constant.
set side $main_side
set check [dict get $check_name $side]
set pll_failed 0
puts "pll $label $check: worst slack through each pin"
foreach {name pins} [list fb_div [get_pins u_pll/fb_div*] lock [get_pins u_pll/lock]] {
  set worst [worst_through $side $pins]
  if { $worst eq "" } {
    if { $side eq "max" && ($name eq "lock" || $mode eq "func") } {
      set pll_failed 1
    }
    puts [format "  %-8s no timed path" $name]
    continue
  }
  lassign $worst slack start end
  if { $slack < 0 } {
    set pll_failed 1
  }
  puts [format "  %-8s %8.1f ps  %s -> %s" $name $slack $start $end]
}
foreach name {ref_clk clk_out} {
  set pin [get_pins u_pll/$name]
  set arrival [get_property $pin arrival_${side}_rise]
  set slew [get_property $pin slew_${side}_rise]
  if { $arrival eq "" } {
    puts [format "  %-8s no clock arrival" $name]
  } else {
    puts [format "  %-8s clock arrival %.1f ps, slew %.1f ps" $name $arrival $slew]
  }
}
if { $pll_failed } {
  incr failures
  puts "FAIL pll interface $label $check"
} else {
  puts "PASS pll interface $label $check"
}

if { $failures > 0 } {
  puts "FAIL flat timing $label"
  exit 1
}
puts "PASS flat timing $label"
