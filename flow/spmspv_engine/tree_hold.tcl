# Hold after the tree, one mode a session at estimated parasitics: shift
# first, whose clock passes ref_clk's input and the PLL's bypass arc and so
# takes more hold from the east inputs, then func, which sees setup too.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TREE_HOLD_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(TREE_HOLD_MODE)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(ENGINE_CONSTRAINTS)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

proc hold_cells { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr count
    }
  }
  return $count
}
set before [hold_cells]
report_worst_slack -min -digits 1

# The delay cells serve hold repair alone (see the flow's settings). Given
# no margin and a raised uncertainty in place of it, as on the routed
# layout, the repair put 1,419 cells on chain hops within one branch,
# against 422 with its margin.
unset_dont_use $::env(ENGINE_HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(ENGINE_HOLD_CELLS)

source [file join [file dirname [info script]] port_buffers.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts "engine tree hold $mode: [expr { [hold_cells] - $before }] hold cells added to $before"

orfs_write_db $::env(RESULTS_DIR)/$::env(TREE_HOLD_TO)
