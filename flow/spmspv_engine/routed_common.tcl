namespace eval engine { }

# extraction, read for each scene
proc extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [engine::scenes] {
    read_spef -corner $scene $spef
  }
}

proc east_hold { label } {
  set ports [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
  set worst ""
  foreach port $ports {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if { $path != "" && ($worst == "" || [get_property $path slack] < $worst) } {
      set worst [get_property $path slack]
    }
  }
  engine::report_scenes "routed hold $label"
  puts [format "engine routed hold %s: %+.1f ps at the east inputs" $label $worst]
}

# the nets of the pins over a slew or load limit
proc electrical_misses { label } {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 3 }
  set nets [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    foreach net [get_nets -of_objects [get_pins $pin]] {
      dict set nets [get_full_name $net] 1
    }
  }
  puts $text
  puts "engine routed hold $label: [dict size $nets] nets over a slew or load limit"
  return [dict keys $nets]
}
# The changed cells are legalized with every other cell held, and only
# their nets are routed again; the repair has taken the wires of those that
# it changed already. Returns the count of nets routed and the farthest
# move in database units.
proc engine::route_changed { changed round } {
  # every other cell is held while the new and resized ones are legalized
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM} } {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus FIRM
    }
  }
  set start [dict create]
  foreach inst $changed {
    dict set start [$inst getName] [$inst getLocation]
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  set moved_most 0
  foreach inst $changed {
    lassign [dict get $start [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved_most [expr { max($moved_most, abs($x1 - $x0) + abs($y1 - $y0)) }]
  }

  # only the nets of the new and resized cells are routed again; the repair
  # has taken the wires of those that it changed already
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_hold_congestion$round.rpt
  set report $::env(REPORTS_DIR)/5_2_hold_drc$round.rpt
  detailed_route -output_drc $report -verbose 1

  # A marker that the router leaves is taken up once more with the wires of
  # every net that it names routed again from scratch, since the router
  # repairs only near the nets it was given (a new input's wire shorted to
  # an untouched clock leaf on M6). A marker left after that stops the stage.
  set stream [open $report]
  set text [read $stream]
  close $stream
  set markers [regexp -all -line {^violation type} $text]
  if { $markers > 0 } {
    puts "engine routed hold: $markers router markers, their nets routed again"
    global_route -start_incremental
    foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]] {
      set net [[ord::get_db_block] findNet [string range $name 4 end]]
      if { $net != "NULL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_hold_congestion${round}_again.rpt
    set report $::env(REPORTS_DIR)/5_2_hold_drc${round}_again.rpt
    detailed_route -output_drc $report -verbose 1
    set stream [open $report]
    set markers [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }
  if { $markers > 0 } {
    utl::error FLW 892 "engine routed hold: $markers router markers, listed in $report"
  }
  if { ![design_is_routed] } {
    utl::error FLW 891 "engine routed hold: nets are left unrouted"
  }
  return [list [dict size $rerouted] $moved_most]
}

