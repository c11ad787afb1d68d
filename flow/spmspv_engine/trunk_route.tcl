# The clock trunk, its splits and the column taps run east and west along
# the spine. They are routed ahead of the signals on M6, with M7 for the
# steps, held to the span of their pins, at twice the width and spacing.
# Routed with the signals, clk_trunk_1 took M7 over the tiles from y = 91
# to 120 um and back, 13 ps slower by the third trunk buffer than the tree
# was balanced on, and the top's registers reached 602.2 ps of insertion at
# SS (tile-budgets-2). Routed first at the default rule, the signals packed
# in beside it: 18.7 of clk_trunk_2's 28.9 fF were coupling, against 21.2 fF
# in all in release 2.0, and the taps came 77 to 82 ps after the estimate
# (flow-budgets-1).
namespace eval engine { }
source $::env(ENGINE_ROUTE_FIRST)

set block [ord::get_db_block]
set trunk_layers M6
create_ndr -name clk_trunk -width {M6 *2} -spacing {M6 *2}
set trunk_nets {}
set longest 0.0
foreach net [$block getNets] {
  if { ![regexp {^clk_(trunk|west|east|tap)_[0-9_]+$} [$net getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs [ord::dbu_to_microns $x]
      lappend ys [ord::dbu_to_microns $y]
    }
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  # the span of its pins and 10% more, 5 um at least, for the steps into
  # the buffers' pins
  assign_ndr -ndr clk_trunk -net [$net getName]
  engine::route_first [$net getName] $trunk_layers [expr { max($span * 1.1, $span + 5.0) }]
  lappend trunk_nets [$net getName]
  set longest [expr { max($longest, $span) }]
}
if { [llength $trunk_nets] == 0 } {
  utl::error FLW 830 "engine trunk: no trunk net found"
}
puts [format "engine trunk: %d nets routed first on %s at twice the width and spacing, longest span %.1f um" [llength $trunk_nets] $trunk_layers $longest]
