source [file join [file dirname [info script]] trunk_route.tcl]
source [file join [file dirname [info script]] boundary.tcl]

# Every chain net of the boundary rule is routed ahead of the rest under the
# longest segment that the budgets allow, 5% short of it where its pins
# leave room. Unbounded, the router took 377 of 3,214 of these nets out of
# the spine, whose east-west tracks were full, up the tiles' M7 and along
# their M6 corridors and back, at up to four times the distance between
# their pins (release 2.2, u_tile_5/out_sum[10] 106.9 um over 26.1 um).
# The nets keep to the rule's layers, since M2 has 2.3 times M4's resistance
# per um, and 969 of them had run more than 5 um on M2 and M3.
set limit [expr { $::env(ENGINE_BOUNDARY_SPACING) * $::env(ENGINE_BOUNDARY_DETOUR) }]
set aim [expr { 0.95 * $limit }]
set layers $::env(ENGINE_BOUNDARY_LAYERS)
set bounded 0
foreach row [engine::chain_nets [engine::boundary_nets]] {
  lassign $row routed key net manhattan
  set net [sta::find_net [$net getName]]
  if { $net == "NULL" } {
    utl::error FLW 899 "boundary route: no timing net for a chain net of $key"
  }
  engine::route_first $net $layers [expr { $manhattan < $aim ? $aim : $limit }]
  incr bounded
}
puts [format "engine boundary route: %d chain nets routed first on %s, each at most %.1f um (%.0f um where the pins are farther apart)" \
  $bounded $layers $aim $limit]
