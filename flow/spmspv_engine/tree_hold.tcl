# Hold after the tree at estimated parasitics, in one session that times func
# and shift together: shift's clock passes ref_clk's input and the PLL's
# bypass arc, and takes more hold from the east inputs, while only func has a
# setup check that those hold cells can spend.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TREE_HOLD_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] hold_sessions.tcl]
set ::clock_tree_built 1
engine::define_modes
# The constraints are read ahead of the estimate, as before: the register
# whose clock the port budgets take then arrives at FF within 1 ps of the one
# that sign-off takes on the extraction (373.0 against 372.2 ps in shift),
# where read after it, the budgets took 8.6 ps more hold from the east inputs.
engine::read_modes
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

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
engine::report_scenes "tree hold before"

# The delay cells serve hold repair alone (see the flow's settings). Given
# no margin and a raised uncertainty in place of it, as on the routed
# layout, the repair put 1,419 cells on chain hops within one branch,
# against 422 with its margin.
set held_buffers [engine::hold_plain_buffers]
unset_dont_use $::env(ENGINE_HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(ENGINE_HOLD_CELLS)
engine::release_buffers $held_buffers

source [file join [file dirname [info script]] port_buffers.tcl]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
engine::report_scenes "tree hold after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "engine tree hold: [expr { [hold_cells] - $before }] hold cells added to $before"

orfs_write_db $::env(RESULTS_DIR)/$::env(TREE_HOLD_TO)
