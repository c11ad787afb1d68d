# The boundary paths sized once more on the routed layout's extraction,
# with the tile timed by its budget view, so that the top's side of every
# tile pin is judged on real wires. The routed hold stage times the tile by
# its own view, which leaves about 600 ps of slack at every pin (ld_data[68]
# into tiles 6 and 7 kept an INVx1 through 23.4 fF at 256 ps of slew from
# the tree to sign-off). Only sizing is allowed, so every cell keeps its
# place but for the resized ones, whose nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_BUDGETS_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold_sessions.tcl]
source [file join [file dirname [info script]] routed_common.tcl]
set block [ord::get_db_block]
engine::define_modes

define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/5_2_budgets.spef
extract $spef
set ::clock_tree_built 1
engine::read_modes
set_dont_use $::env(DONT_USE_CELLS)

# the worst slack of the paths through the tile pins, by direction
proc engine::boundary_slack { label } {
  foreach direction {input output} {
    set pins [get_pins -of_objects [get_cells u_tile_*] -filter "direction == $direction"]
    set pins [lsearch -all -inline -not -regexp [lmap pin $pins { get_full_name $pin }] {/(clk|scan_in\[|scan_out\[|scan_en|test_mode)}]
    set worst ""
    set failing 0
    foreach pin $pins {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1] 0]
      if { $path == "" } {
        continue
      }
      set slack [get_property $path slack]
      if { $slack < 0 } {
        incr failing
      }
      if { $worst == "" || $slack < [lindex $worst 0] } {
        set worst [list $slack $pin]
      }
    }
    puts [format "engine routed budgets %s: tile %ss, %d over their budget, worst %+.1f ps at %s" \
      $label $direction $failing [lindex $worst 0] [lindex $worst 1]]
  }
}

engine::boundary_slack before
engine::report_scenes "routed budgets before"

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
lassign [engine::route_changed $changed _budgets] rerouted moved_most
puts "engine routed budgets: [llength $changed] cells resized, $rerouted nets routed again, no router marker"

extract $spef
engine::boundary_slack after
engine::report_scenes "routed budgets after"
if { [llength [electrical_misses "after the budget sizing"]] > 0 } {
  utl::error FLW 895 "engine routed budgets: the sizing left nets over a slew or load limit"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTED_BUDGETS_TO)
