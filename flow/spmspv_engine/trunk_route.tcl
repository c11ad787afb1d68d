# The clock trunk, its splits and the column taps run east and west along
# the spine. They are routed ahead of the signals, on M6 alone with the via
# stacks into their buffers, and held to the span of their pins. Routed with
# the signals, clk_trunk_1 took M7 over the tiles from y = 91 to 120 um and
# back, 13 ps slower by the third trunk buffer than the tree was balanced on
# (tile-budgets-2). Routed first at the default rule, the signals packed in
# beside the trunk and the taps came 77 to 91 ps after the estimate
# (trunk-1).
# The rule keeps the least width and three times the spacing, one free
# track on either side. Twice the width is missing from M6's table of widths,
# so the router drew it at the least width and the least spacing, and
# sign-off's extraction gives a wider wire the least width's resistance per
# um: at 0.16 um its trunk read 16 to 19 ohm/um, as at the least width, while
# the flow's extraction read 6 to 8 (clock-slew-2).
namespace eval engine { }
source $::env(ENGINE_ROUTE_FIRST)

set block [ord::get_db_block]
set trunk_layers M6
create_ndr -name clk_trunk -spacing {M6 *3}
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
puts [format "engine trunk: %d nets routed first on %s at three times the spacing, longest span %.1f um" [llength $trunk_nets] $trunk_layers $longest]
