# Hold at the east inputs in one mode and corner: for each port its worst
# hold slack, and the delay, count and masters of the hold cells on that
# path, so that the slack the path would have without them can be read.
# Without DESIGN_SPEF the timer takes the flow's placement estimate.
source $env(TIMER_SETTINGS)
foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)
if { $env(DESIGN_SPEF) != "" } {
  read_spef $env(DESIGN_SPEF)
  set parasitics extracted
} else {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}
set ::clock_tree_built 1
read_sdc $env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set label "$env(SIGNOFF_MODE) $env(HOLD_CORNER) $parasitics"

proc port_group { name } {
  regsub {\[.*$} $name {} base
  return $base
}

set groups {mat_data mat_valid vec_data vec_valid res_ready}
set ports [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
if { [llength $ports] != 291 } {
  utl::error FLW 880 "port hold: [llength $ports] east inputs found, 291 expected"
}

set stream [open $env(HOLD_TABLE) w]
puts $stream "port\tgroup\tslack_ps\tinserted_ps\tneed_ps\tcells\tmasters\tsetup_ps"
set rows [dict create]
foreach port $ports {
  set name [get_full_name $port]
  set path [lindex [find_timing_paths -from $port -path_delay min] 0]
  if { $path == "" } {
    utl::error FLW 881 "port hold: no hold path from $name"
  }
  set slack [get_property $path slack]

  # the hold cells' own stretch of the path, from the first one's input to
  # the last one's output
  set first ""
  set last ""
  set cells 0
  set masters {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set instance [get_property $pin instance]
    if { $instance != "" && [string match hold* [get_full_name $instance]] } {
      if { [get_property $pin direction] == "input" } {
        if { $first == "" } {
          set first $arrival
        }
      } else {
        set last $arrival
        incr cells
        lappend masters [get_property [get_property $instance liberty_cell] name]
      }
    }
  }
  set inserted [expr { $cells > 0 ? $last - $first : 0.0 }]
  set setup_path [lindex [find_timing_paths -from $port -path_delay max] 0]
  set setup [expr { $setup_path == "" ? "INF" : [format %.1f [get_property $setup_path slack]] }]
  set counted [dict create]
  foreach master $masters {
    dict incr counted [regsub {_ASAP7_75t_} $master _]
  }
  set master_text [join [lmap {master count} $counted { format "%s*%d" $master $count }] " "]
  puts $stream [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d\t%s\t%s" $name [port_group $name] $slack $inserted \
    [expr { $slack - $inserted }] $cells $master_text $setup]
  dict lappend rows [port_group $name] [list $slack $inserted [expr { $slack - $inserted }] $cells $setup]
}
close $stream

proc summary { values } {
  set total [tcl::mathop::+ {*}$values]
  return [format "%6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] [expr { $total / [llength $values] }] \
    [tcl::mathfunc::max {*}$values]]
}

puts "port hold $label: group ports | slack min mean max | inserted min mean max | need min mean max | cells | setup min"
foreach group $groups {
  set items [dict get $rows $group]
  set setups [lmap item $items { expr { [lindex $item 4] == "INF" ? 1e9 : [lindex $item 4] } }]
  puts [format "port hold %s: %-9s %3d | %s | %s | %s | %4d | %.1f" $label $group [llength $items] \
    [summary [lmap item $items { lindex $item 0 }]] [summary [lmap item $items { lindex $item 1 }]] \
    [summary [lmap item $items { lindex $item 2 }]] [tcl::mathop::+ {*}[lmap item $items { lindex $item 3 }]] \
    [tcl::mathfunc::min {*}$setups]]
}
