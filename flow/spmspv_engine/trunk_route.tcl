# The clock trunk, its splits and the column taps run east and west along
# the spine. They are routed ahead of the signals, on M6 alone with the via
# stacks into their buffers, at twice the width and spacing, and held to
# the span of their pins. Routed with the signals, clk_trunk_1 took M7 over
# the tiles from y = 91 to 120 um and back, 13 ps slower by the third trunk
# buffer than the tree was balanced on (tile-budgets-2). Routed first on M5
# and M6, or on M6 and M7, at the default rule, the signals packed in beside
# the trunk (18.7 of clk_trunk_2's 28.9 fF were coupling) and the taps came
# 77 to 91 ps after the estimate. On M6 alone at twice the width and
# spacing they came 7 to 20 ps after it, against 27 ps in release 2.0
# (trunk-1).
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
