source [file join [file dirname [info script]] trunk_route.tcl]
source [file join [file dirname [info script]] boundary.tcl]

# Legalization after the tree can move the rule's cells apart in the
# crowded spine (up to 7 um, 15 nets outside the rule after the tree in
# layout a of boundary-nets-1). Before routing, each driver and reset gate
# of a net outside the rule goes back beside its register, and each
# repeater of its chain midway between its neighbours, and the placement is
# legalized again.
set spacing $::env(ENGINE_BOUNDARY_SPACING)
set touched 0
dict for {key entry} [engine::boundary_nets] {
  if { [dict get $entry exempt] || [dict get $entry reason] != "" || [llength [engine::rule_misses $entry]] == 0 } {
    continue
  }
  incr touched
  set register [lindex [dict get $entry register] 0]
  if { [dict get $entry kind] == "input" && [dict get $entry driver] != $register } {
    engine::place_beside [dict get $entry driver] $register
  }
  dict for {name gate} [dict get $entry gates] {
    engine::place_beside $gate [[ord::get_db_block] findInst $name]
  }
  set stages [dict get $entry stages]
  foreach stage $stages {
    lassign $stage net xy buffer loads
    if { $buffer == "" } {
      continue
    }
    set before ""
    foreach other $stages {
      if { [lsearch -exact [lmap load [lindex $other 3] { $load getInst }] $buffer] >= 0 } {
        set before [lindex $other 1]
      }
    }
    set after [engine::centroid [lmap load $loads { engine::pin_xy $load }]]
    if { $before == "" || [llength $loads] == 0 } {
      continue
    }
    set far [expr { max([engine::manhattan $before $xy], [engine::manhattan $xy $after]) }]
    if { $far > 0.9 * $spacing } {
      engine::place_at $buffer [list [expr { ([lindex $before 0] + [lindex $after 0]) / 2.0 }] \
        [expr { ([lindex $before 1] + [lindex $after 1]) / 2.0 }]]
    }
  }
}
if { $touched > 0 } {
  detailed_placement
}
puts "engine boundary route: $touched nets outside the rule placed again before routing"
engine::report_boundary "before routing" [engine::boundary_nets]

# The spine's M4 and M6 carry through wires and no pins (the cells' pins are
# on M1 and M2, the tiles' on M5), so the global router keeps 10% of their
# tracks in reserve, not 25%, over the whole die. At 25% it found too few
# east-west tracks in the spine and sent 145 chain nets over the tiles and
# back (layout b); at 10% the global routes of 7 stayed over 65 um on the
# same tree database.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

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
