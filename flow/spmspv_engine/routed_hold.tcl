# Hold on the routed layout, both modes in one session, on the flow's own
# extraction: the repair before routing worked on estimates, and this one
# takes what they missed. The new and resized cells are placed in free sites
# with every other cell held, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold_sessions.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
engine::define_modes

# extraction, read for each scene
define_process_corner -ext_model_index 0 X
proc extract { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [engine::scenes] {
    read_spef -corner $scene $spef
  }
}
set spef $::env(RESULTS_DIR)/5_2_hold.spef
extract $spef

# The estimate's margin has no place on extracted wires.
unset -nocomplain ::env(FLOW_ESTIMATE_HOLD_MARGIN)
set ::clock_tree_built 1
engine::read_modes
set_dont_use $::env(DONT_USE_CELLS)

# the flow's own slew limit, below the kit's 320 ps, for the gap between
# its extraction and sign-off's
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $::env(ROUTED_MAX_SLEW) [current_design]
}
set_mode func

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

# test_mode and scan_en are held by case analysis, so the timer sees no
# slew on the nets that they drive, which sign-off judges all the same
# (release 2.3's first build: the scan_en tree's loads at 321.6 ps that
# this stage had not seen). The case is lifted in func while those nets are
# read and repaired.
proc static_nets_free { script } {
  set_mode func
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  uplevel 1 $script
  set_mode func
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# the nets of the pins over a slew or load limit
proc electrical_misses { label } {
  static_nets_free {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 3 }
  }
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

source [file join [file dirname [info script]] trunk_delay.tcl]
engine::compare_trunk $::env(RESULTS_DIR)/4_cts_trunk.txt [lindex $::env(CORNERS) 0]

east_hold before
set missed [electrical_misses before]

global_route -start_incremental
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Weak cells drove the east strip's detours at up to 0.37 ns of slew (22 fF
# on a net that the estimate gave 8 fF), so the electrical repair runs on the
# extraction, ahead of hold. It is held to the nets that miss a limit: let
# loose on the routed layout, it took 3,217 nets that met every limit, for
# lengths and edges of its own.
set untouched {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch] && [lsearch -exact $missed [$net getName]] < 0 } {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
repair_design
foreach net $untouched {
  $net setDoNotTouch 0
}

# The same detours slow the ports' paths into the skid entries (res_ready's
# setup fell from +26 ps at the estimate to -62 ps on the extraction), so
# setup is repaired by sizing alone, which keeps every net and cell in
# place but for the resized ones.
repair_timing -setup -sequence sizeup,vt_swap -setup_margin $::env(ROUTED_SETUP_MARGIN) -verbose

# The repair pads ends that meet its margin narrowly: on extracted wires
# that took 1,133 cells for 30 chain hops that missed by under 2 ps. It is
# given no margin, and the constraints' hold uncertainty (8 ps) is raised by
# the margin instead. The delay cells serve hold repair alone (see the
# flow's settings).
proc engine::repair_hold { } {
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr { 8 + $::env(ROUTED_HOLD_MARGIN) }] [all_clocks]
  }
  set held_buffers [engine::hold_plain_buffers]
  unset_dont_use $::env(ENGINE_HOLD_CELLS)
  repair_timing -hold -hold_margin -0.1 -verbose
  set_dont_use $::env(ENGINE_HOLD_CELLS)
  engine::release_buffers $held_buffers
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold 8 [all_clocks]
  }
  set_mode func
}
engine::repair_hold

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] } {
    lappend added $inst
  } elseif { [dict get $masters_before $name] != [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}
set changed [concat $added $resized]
# The bound is derived in the flow's settings. More cells than that would
# mean that the estimate missed by far more than it did, and the strip would
# take them after routing.
if { [llength $added] > $::env(ROUTED_HOLD_CELLS) } {
  utl::error FLW 890 "engine routed hold: [llength $added] cells added, more than $::env(ROUTED_HOLD_CELLS)"
}
source [file join [file dirname [info script]] port_buffers.tcl]

lassign [engine::route_changed $changed ""] rerouted moved_most
set dbu [$block getDbUnitsPerMicron]
puts [format "engine routed hold: %d cells added (%s), %d resized, %.2f um at most from their start, %d nets routed again, no router marker" \
  [llength $added] [join [lsort -unique [lmap inst $added { [$inst getMaster] getName }]] " "] [llength $resized] \
  [expr { double($moved_most) / $dbu }] $rerouted]

# timing on the new wires
extract $spef
east_hold after

# The new wires can leave a net over a limit that met it before (release
# build: a scan flop's QN at 345 ps of slew against 320 ps), so the
# electrical repair and then hold repair run again on the nets that miss, up
# to twice, and the stage stops if any is left.
set missed [electrical_misses after]
for { set round 1 } { $round <= 2 && [llength $missed] > 0 } { incr round } {
  global_route -start_incremental
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set untouched {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isDoNotTouch] && [lsearch -exact $missed [$net getName]] < 0 } {
      $net setDoNotTouch 1
      lappend untouched $net
    }
  }
  static_nets_free { repair_design }
  foreach net $untouched {
    $net setDoNotTouch 0
  }
  # a driver sized up for slew takes hold from its loads (a scan hop fell
  # from +7.6 to +0.7 ps in the flow's reading), so hold is repaired again
  engine::repair_hold
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters_before $name] || [dict get $masters_before $name] != [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  lassign [engine::route_changed $changed _$round] rerouted_again moved_again
  puts "engine routed hold: electrical round $round changed [llength $changed] cells and routed $rerouted_again nets again, no router marker"
  extract $spef
  set missed [electrical_misses "after round $round"]
}
if { [llength $missed] > 0 } {
  utl::error FLW 893 "engine routed hold: [llength $missed] nets still over a slew or load limit"
}
east_hold final

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_TO)
