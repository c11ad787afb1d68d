# Hold on the routed layout, both modes in one session, on the flow's own
# extraction: the repair before routing worked on estimates, and this one
# takes what they missed. The new and resized cells are placed in free sites
# with every other cell held, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold_sessions.tcl]
source [file join [file dirname [info script]] routed_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
engine::define_modes

define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_hold.spef
extract $spef

# The estimate's margin has no place on extracted wires.
unset -nocomplain ::env(FLOW_ESTIMATE_HOLD_MARGIN)
set ::clock_tree_built 1
engine::read_modes
set_dont_use $::env(DONT_USE_CELLS)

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
repair_timing -setup -sequence sizeup,vt_swap -verbose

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
  repair_design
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

# The hold cells and their new wires take setup back from paths that the
# sizing had met (res_ready into skid_data[43]: -20 ps after the sizing,
# -82 ps once the hold cells were routed), so setup is sized once more on
# the last extraction, and the resized cells are routed again.
global_route -start_incremental
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -sequence sizeup,vt_swap -verbose
set changed {}
foreach inst [$block getInsts] {
  if { [dict get $masters_before [$inst getName]] != [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
lassign [engine::route_changed $changed _setup] rerouted_again moved_again
puts "engine routed hold: last sizing changed [llength $changed] cells and routed $rerouted_again nets again, no router marker"
extract $spef
if { [llength [electrical_misses "after the last sizing"]] > 0 } {
  utl::error FLW 894 "engine routed hold: the last sizing left nets over a slew or load limit"
}
east_hold final

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_TO)
