# Hold on the routed layout, one mode a session, on the flow's own
# extraction: the repair before routing worked on estimates, and this one
# takes what they missed. The new cells are placed in free sites with every
# other cell held, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(ROUTED_HOLD_MODE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# extraction, each corner read on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_hold_$mode.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The estimate's margin has no place on extracted wires.
unset -nocomplain ::env(FLOW_ESTIMATE_HOLD_MARGIN)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(ENGINE_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc east_hold { label } {
  set ports [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
  set worst ""
  foreach port $ports {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if { $path != "" && ($worst == "" || [get_property $path slack] < $worst) } {
      set worst [get_property $path slack]
    }
  }
  report_worst_slack -min -digits 1
  puts [format "engine routed hold %s %s: %+.1f ps at the east inputs" $::mode $label $worst]
}
east_hold before

global_route -start_incremental
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

# The repair pads ends that meet its margin narrowly: on extracted wires
# that took 1,133 cells for 30 chain hops that missed by under 2 ps. It is
# given no margin, and the constraints' hold uncertainty (8 ps) is raised by
# the margin instead. The delay cells serve hold repair alone (see the
# flow's settings).
set_clock_uncertainty -hold [expr { 8 + $::env(ROUTED_HOLD_MARGIN) }] [all_clocks]
unset_dont_use $::env(ENGINE_HOLD_CELLS)
repair_timing -hold -hold_margin -0.1 -verbose
set_dont_use $::env(ENGINE_HOLD_CELLS)
set_clock_uncertainty -hold 8 [all_clocks]

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $instances_before [$inst getName]] } {
    lappend added $inst
  }
}
# The bound is derived in the flow's settings. More cells than that would
# mean that the estimate missed by far more than it did, and the strip would
# take them after routing.
if { [llength $added] > $::env(ROUTED_HOLD_CELLS) } {
  utl::error FLW 890 "engine routed hold $mode: [llength $added] cells added, more than $::env(ROUTED_HOLD_CELLS)"
}
source [file join [file dirname [info script]] port_buffers.tcl]

# every other cell is held while the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM} } {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
set start [dict create]
foreach inst $added {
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
foreach inst $added {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved_most [expr { max($moved_most, abs($x1 - $x0) + abs($y1 - $y0)) }]
}

# only the nets of the new cells are routed again; the repair has taken
# the wires of those that it changed already
set rerouted [dict create]
foreach inst $added {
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
set rerouted [dict size $rerouted]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_hold_${mode}_congestion.rpt
set report $::env(REPORTS_DIR)/5_2_hold_${mode}_drc.rpt
detailed_route -output_drc $report -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 891 "engine routed hold $mode: nets are left unrouted"
}
set stream [open $report]
set markers [regexp -all -line {^violation type} [read $stream]]
close $stream
if { $markers > 0 } {
  utl::error FLW 892 "engine routed hold $mode: $markers router markers, listed in $report"
}
puts [format "engine routed hold %s: %d cells added (%s), %.2f um at most from their start, %d nets routed again, no router marker" \
  $mode [llength $added] [join [lsort -unique [lmap inst $added { [$inst getMaster] getName }]] " "] \
  [expr { double($moved_most) / $dbu }] $rerouted]

# timing on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
east_hold after

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTED_HOLD_TO)
