source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set tile_names [engine::instances_of spmspv_tile]

# the tile's own clock latency, min and max, from its timing view
proc engine::tile_latency { } {
  foreach library $::env(ADDITIONAL_LIBS) {
    if { [string match *spmspv_tile* [file tail $library]] } {
      set text [read [open $library]]
      set latency {}
      foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text]
        if { $at < 0 } {
          utl::error FLW 821 "no ${kind}_clock_tree_path in $library"
        }
        # a table over the clock slew: its first entry, at the sharpest edge
        regexp -start $at {values\("([-0-9.eE]+)[,"]} $text -> value
        lappend latency $value
      }
      return $latency
    }
  }
  utl::error FLW 822 "no timing view of spmspv_tile among the libraries"
}

# register clock pins below a net, through buffers and clock gates
proc engine::clock_sinks { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set output "NULL"
    foreach other [$inst getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        set output [$other getNet]
      }
    }
    if { [string match ICG* [$master getName]] || [string match BUF* [$master getName]] } {
      if { $output != "NULL" } {
        lappend pins {*}[engine::clock_sinks $output]
      }
    } else {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc engine::mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

# early and late clock arrival of a pin at one corner, derates included
proc engine::arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 823 "no rising clk_core arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc engine::tile_clock_pin { name } {
  return [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm clk]]
}

# Each branch is delayed, one buffer at a time at its root, until its
# registers' mean arrival comes within half a buffer of that of the
# registers inside the tiles of its column. The spine's own paths run
# between facing and other registers every cycle, so both take that arrival.
estimate_parasitics -placement
lassign [engine::tile_latency] tile_min tile_max
set tile_mean [expr { ($tile_min + $tile_max) / 2.0 }]
puts [format "engine clock: tile latency from its view %.1f to %.1f ps" $tile_min $tile_max]

# The tree builder roots every branch in a BUFx8. The root of the spine's
# second register branch drives four leaf buffers 130 um apart and read
# 70.1 ps of slew at SS on the sign-off extraction, 5 ps over the estimate.
# A root whose loads read over root_slew on the estimate is sized up, to
# x12f and then x16f. Being common to its branch, it moves no skew inside
# the branch, and the branch delays below take up its gain.
proc engine::worst_load_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      set worst [expr { max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max]) }]
    }
  }
  return $worst
}

set root_slew 50.0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_0_clk_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set before [engine::worst_load_slew $net]
  foreach master {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
    if { [engine::worst_load_slew $net] <= $root_slew } {
      break
    }
    replace_cell [$inst getName] $master
  }
  if { [[$inst getMaster] getName] != $engine::branch_buffer } {
    puts [format "engine clock: %s sized to %s, load slew %.1f ps before and %.1f ps after" \
      [$inst getName] [[$inst getMaster] getName] $before [engine::worst_load_slew $net]]
  }
}

set branches {}
for { set column 0 } { $column < 4 } { incr column } {
  foreach kind {face spine} {
    if { [$block findNet clk_${kind}_$column] != "NULL" } {
      lappend branches clk_${kind}_$column $column
    }
  }
}
lappend branches clk_port 0

# A view written before the tile's own tree has no latency, and its clk pin
# carries every register's clock pin, so there is nothing to balance against.
if { $tile_max <= 0.0 } {
  utl::warn FLW 824 "the tile's view has no clock tree latency, so the branches are not delayed"
  set branches {}
}

# Each part of a branch, its registers and its clock gates, is delayed one
# buffer at a time at its root until its registers' mean arrival comes
# within half a buffer of the latest of: the registers inside the tiles of
# its column, and the other part. The spine's own paths run between facing
# and other registers every cycle, so both kinds take that arrival.
proc engine::delay_to { part target } {
  variable delay_buffer
  set block [ord::get_db_block]
  set root [$block findInst ${part}_buf]
  set end_net [$block findNet $part]
  set added {}
  set step 20.0
  while { 1 } {
    set arrival [engine::mean_arrival [engine::clock_sinks [$block findNet $part]]]
    if { [llength $added] == 0 } {
      set first $arrival
    } elseif { $arrival - $target > $target - $last } {
      engine::take_out [lindex $added end]
      set added [lrange $added 0 end-1]
      estimate_parasitics -placement
      set arrival $last
      break
    } else {
      set step [expr { max(5.0, $arrival - $last) }]
    }
    if { $target - $arrival < $step / 2.0 || [llength $added] >= 40 } {
      break
    }
    set last $arrival
    set loads {}
    foreach iterm [$end_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads [sta::db_to_sta_pin $iterm]
      }
    }
    lassign [$root getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $loads -buffer_cell $delay_buffer \
      -buffer_name ${part}_delay_buf -net_name ${part}_delay \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    lappend added $buffer
    set end_net [[$buffer findITerm Y] getNet]
    estimate_parasitics -placement
  }
  foreach buffer $added {
    $buffer setDoNotTouch 1
  }
  puts [format "engine clock: %s, target %.1f ps, arrival %.1f ps before and %.1f ps after %d delay buffers" \
    $part $target $first $arrival [llength $added]]
}

# A delay buffer whose measured step overshoots the target by more than the
# arrival fell short of it is taken out again (release 2.1: clk_face_0's
# gated part was 14.8 ps short, and its one buffer, taken as 20 ps, gave 34).
proc engine::take_out { buffer } {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The gates of one part are delayed, each at its own clock pin, onto the
# latest of them, since their trees differ in size: the result data's gate
# came 60 ps after the matrix beat's, and a chain hop between them was left
# with 3.8 ps of hold at sign-off. They go no further than the column's
# tile target, and a gate after it is left as it is. Balanced onto a gate
# 38 ps after the target, column 2's face branch took 15 delay buffers, and
# its gated registers set the insertion (590.3 of 595 ps at sign-off).
proc engine::gates_below { net } {
  set gates {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lappend gates $inst
    } elseif { [string match BUF* $master] } {
      lappend gates {*}[engine::gates_below [[$inst findITerm Y] getNet]]
    }
  }
  return $gates
}

proc engine::balance_gates { part target } {
  variable delay_buffer
  set gates [engine::gates_below [[ord::get_db_block] findNet $part]]
  if { [llength $gates] < 2 } {
    return
  }
  set arrivals [lmap gate $gates { engine::mean_arrival [engine::clock_sinks [[$gate findITerm GCLK] getNet]] }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set level [expr { min($latest, $target) }]
  set count 0
  set step 20.0
  foreach gate $gates arrival $arrivals {
    set added 0
    while { $level - $arrival >= $step / 2.0 && $added < 10 } {
      lassign [$gate getLocation] x y
      set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [list [sta::db_to_sta_pin [$gate findITerm CLK]]] \
        -buffer_cell $delay_buffer -buffer_name ${part}_gate_delay_buf -net_name ${part}_gate_delay \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
      estimate_parasitics -placement
      set next [engine::mean_arrival [engine::clock_sinks [[$gate findITerm GCLK] getNet]]]
      set step [expr { max(5.0, $next - $arrival) }]
      if { $next - $level > $level - $arrival } {
        engine::take_out $buffer
        estimate_parasitics -placement
        break
      }
      $buffer setDoNotTouch 1
      incr added
      set arrival $next
    }
    incr count $added
  }
  set after [lmap gate $gates { engine::mean_arrival [engine::clock_sinks [[$gate findITerm GCLK] getNet]] }]
  puts [format "engine clock: %s, %d gates onto %.1f ps with %d delay buffers, latest %.1f ps, %.1f to %.1f ps after" \
    $part [llength $gates] $level $count $latest [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}

foreach {branch column} $branches {
  set tiles [lrange $tile_names [expr { 2 * $column }] [expr { 2 * $column + 1 }]]
  set target [expr { [engine::mean_arrival [lmap tile $tiles { engine::tile_clock_pin $tile }]] + $tile_mean }]
  if { [[ord::get_db_block] findNet ${branch}_gates] != "NULL" } {
    engine::balance_gates ${branch}_gates $target
  }
  set parts {}
  foreach part [list ${branch}_regs ${branch}_gates] {
    if { [$block findNet $part] != "NULL" } {
      lappend parts $part
      set target [expr { max($target, [engine::mean_arrival [engine::clock_sinks [$block findNet $part]]]) }]
    }
  }
  foreach part $parts {
    engine::delay_to $part $target
  }
}
detailed_placement
estimate_parasitics -placement

# clk_core_out leaves from the port branch's root and is delayed, one buffer
# at a time ahead of its output buffer, until its arrival at the port comes
# within half a buffer of the port registers' mean arrival at the slow
# corner, the middle of its window. Arrivals are midway between early and
# late, as the port budgets take them.
set slow [lindex $::env(CORNERS) 0]
proc engine::middle { pin corner clock } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# the port registers on the core clock, the APB ones that gate the ready
# outputs left out
set port_arrivals {}
dict for {name kind} [engine::register_kinds] {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if { $kind != "port" || $clock_pin == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set arrival [engine::middle [sta::db_to_sta_pin $clock_pin] $slow clk_core]
  if { $arrival != "" } {
    lappend port_arrivals $arrival
  }
}
set port_mean [expr { [tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals] }]
set forward_port [get_ports clk_core_out]
set forward_buffer [[lindex [[[$block findBTerm clk_core_out] getNet] getITerms] 0] getInst]

# The port buffer that the flow put on clk_core_out is a BUFx3, which the
# placer left 57 um from the pin, outside the east strip, and the port read
# 79.8 ps of slew at SS. It becomes a branch buffer beside the pin, and it
# and its delay buffers join the strip's group, which keeps other cells out.
set east_group [$block findGroup engine_east]
if { $east_group == "NULL" } {
  utl::error FLW 827 "no engine_east group for the clk_core_out buffers"
}
replace_cell [$forward_buffer getName] $engine::branch_buffer
set pin_box [[lindex [[$block findBTerm clk_core_out] getBPins] 0] getBBox]
$forward_buffer setLocation [expr { [$pin_box xMin] - [[$forward_buffer getMaster] getWidth] - [ord::microns_to_dbu 1.0] }] \
  [$pin_box yMin]
if { [$forward_buffer getGroup] == "NULL" } {
  $east_group addInst $forward_buffer
}
estimate_parasitics -placement

set added {}
set step 20.0
while { 1 } {
  set forwarded [engine::middle $forward_port $slow clk_core_out]
  if { $forwarded == "" } {
    utl::error FLW 826 "no rising clk_core_out arrival at the port"
  }
  if { [llength $added] == 0 } {
    set first $forwarded
  } else {
    set step [expr { max(5.0, $forwarded - $last) }]
  }
  if { $port_mean - $forwarded < $step / 2.0 || [llength $added] >= 20 } {
    break
  }
  set last $forwarded
  lassign [$forward_buffer getLocation] x y
  set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [list [sta::db_to_sta_pin [$forward_buffer findITerm A]]] \
    -buffer_cell $engine::delay_buffer -buffer_name clk_core_out_delay_buf -net_name clk_core_out_delay \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
  $buffer setDoNotTouch 1
  $east_group addInst $buffer
  lappend added $buffer
  estimate_parasitics -placement
}
$forward_buffer setDoNotTouch 1
puts [format "engine clock: clk_core_out %.1f ps before and %.1f ps after %d delay buffers, port registers' mean %.1f ps" \
  $first $forwarded [llength $added] $port_mean]
detailed_placement
estimate_parasitics -placement

# insertion and skew at the tiles' registers, with derates, at the slow corner
set late {}
set early {}
foreach tile $tile_names {
  lassign [engine::arrival [engine::tile_clock_pin $tile] $slow] pin_early pin_late
  set tile_late [expr { $pin_late + 1.05 * $tile_max }]
  set tile_early [expr { $pin_early + 0.95 * $tile_min }]
  lappend late $tile_late
  lappend early $tile_early
  puts [format "engine clock: %s, clk pin %.1f ps, registers %.1f ps late and %.1f ps early" \
    $tile $pin_late $tile_late $tile_early]
}
puts [format "engine clock: insertion at most %.1f ps, skew across the tiles' registers %.1f ps late to early, %.1f ps late to late" \
  [tcl::mathfunc::max {*}$late] [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early] }] \
  [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]]

# the trunk's arrivals that the tree is balanced on, for the routed stage
source [file join [file dirname [info script]] trunk_delay.tcl]
set file [open $::env(RESULTS_DIR)/4_cts_trunk.txt w]
puts $file [engine::trunk_arrivals $slow]
close $file

# port budgets now follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(ENGINE_CONSTRAINTS)
estimate_parasitics -placement
# Setup repair rebuilds no logic: rebuilt cones came without buffers on
# their new wires (an inverter drove 112 um at 0.47 ns of slew at sign-off).
# The electrical repair follows the cell moves, and setup is repaired once
# more after its buffers, since they took a reset recovery path 57 ps over
# its bound. Hold is repaired in sessions of its own (tree_hold.tcl).
repair_timing_helper -setup -skip_remap
repair_design
# the nets under case analysis too, since the copies of a split clock gate
# took their scan enable 120 um along the spine (0.33 ns of slew at sign-off)
source [file join [file dirname [info script]] static_nets.tcl]
repair_timing_helper -setup -skip_remap -skip_buffer_removal

# Buffer removal took the input buffers of two APB ports, which sign-off
# wants between every port and its logic, so they are put back before hold
# is repaired.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { [$port getIoType] != "INPUT" || $net == "NULL" || [$port getName] in {pclk ref_clk} } {
    continue
  }
  set loads {}
  set bare 0
  foreach iterm [$net getITerms] {
    lappend loads [sta::db_to_sta_pin $iterm]
    if { ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_[string map {[ _ ] _} [$port getName]] \
      -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    puts "engine clock: input [$port getName] buffered again"
  }
}
estimate_parasitics -placement
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement

# timing once repaired, hold to come in each mode
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
