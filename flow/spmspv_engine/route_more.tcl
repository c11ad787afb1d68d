# A second call goes on from the first one's wires, as the stock flow does
# after antenna repair, while violations remain from the first.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_2.rpt -verbose 1

# Chain nets of the boundary rule that the router left over 65 um are
# routed again, each under 1.2 times the Manhattan length of its pins (5 um
# more at least). On layout c of boundary-nets-1 this took 7 of its 8 such
# nets to 44.4 to 51.0 um, with no violation.
source [file join [file dirname [info script]] boundary.tcl]
source $::env(ENGINE_ROUTE_FIRST)
set limit [expr { $::env(ENGINE_BOUNDARY_SPACING) * $::env(ENGINE_BOUNDARY_DETOUR) }]
set again {}
foreach row [engine::chain_nets [engine::boundary_nets]] {
  lassign $row routed key net manhattan
  if { $routed > $limit } {
    lappend again [list $net $manhattan]
  }
}
if { [llength $again] > 0 } {
  engine::route_reserve
  global_route -start_incremental
  foreach row $again {
    lassign $row net manhattan
    engine::route_first [sta::find_net [$net getName]] $::env(ENGINE_BOUNDARY_LAYERS) [expr { max($manhattan + 5.0, 1.2 * $manhattan) }]
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_3.rpt -verbose 1
}
puts "engine boundary route: [llength $again] chain nets over $limit um routed again"
engine::report_routes "detailed route" [engine::boundary_nets]
