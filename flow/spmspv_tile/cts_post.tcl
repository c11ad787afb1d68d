set block [ord::get_db_block]

# clock nets reached from clk through cells whose names match the pattern,
# each with the count of cells between it and clk
proc clock_tree_nets { block pattern } {
  set depths [dict create [[$block findBTerm clk] getNet] 0]
  set frontier [dict keys $depths]
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { ![$pin isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if { [$output isOutputSignal] && $next != "NULL" && ![dict exists $depths $next] } {
          dict set depths $next [expr [dict get $depths $net] + 1]
          lappend frontier $next
        }
      }
    }
  }
  return $depths
}

proc register_arrivals { block } {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if { [[$inst getMaster] getType] != "BLOCK" } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

proc report_arrivals { block when } {
  set arrivals [register_arrivals $block]
  utl::info FLW 944 [format "clock tree %s: registers at %.1f to %.1f ps, mean %.1f ps" $when \
    [lindex $arrivals 0] [lindex $arrivals end] [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]]]
}

# A clock buffer whose net reads over the aim at SS takes the next size of
# the list, and so does every buffer of its size at the same depth of the
# tree, so that the branches stay balanced.
proc upsize_clock_buffers { block } {
  set db [ord::get_db]
  set aim $::env(TILE_CLOCK_SLEW_AIM)
  set sizes $::env(TILE_CLOCK_BUF_SIZES)
  set depths [clock_tree_nets $block {^(BUF|INV|CKINV|ICG)}]
  set upsized 0
  while { 1 } {
    estimate_parasitics -placement
    set steps {}
    set over {}
    set drivers {}
    dict for {net depth} $depths {
      set driver ""
      set worst 0.0
      foreach pin [$net getITerms] {
        set worst [expr max($worst, [get_property [sta::db_to_sta_pin $pin] slew_max])]
        if { [$pin isOutputSignal] } {
          set driver [$pin getInst]
        }
      }
      if { $driver == "" } {
        continue
      }
      set master [[$driver getMaster] getName]
      lappend drivers [list $driver $depth $master]
      if { $worst <= $aim } {
        continue
      }
      set index [lsearch -exact $sizes $master]
      if { $index < 0 || $index == [llength $sizes] - 1 } {
        lappend over [format "%s %.1f ps (%s)" [$net getName] $worst $master]
      } else {
        dict set steps "$depth $master" [lindex $sizes [expr $index + 1]]
      }
    }
    if { [dict size $steps] == 0 } {
      break
    }
    foreach entry $drivers {
      lassign $entry driver depth master
      if { [dict exists $steps "$depth $master"] } {
        $driver swapMaster [$db findMaster [dict get $steps "$depth $master"]]
        incr upsized
      }
    }
  }
  utl::info FLW 945 "clock tree: $upsized buffer sizes up for a slew of $aim ps at SS"
  foreach net $over {
    utl::warn FLW 946 "clock tree: $net stays over the slew aim"
  }
}

# Leaf buffers drive the register clock pins. The gated branch of the load
# data register is left out.
set leaves {}
foreach net [dict keys [clock_tree_nets $block {^(BUF|INV|CKINV)}]] {
  set registers 0
  set driver ""
  foreach pin [$net getITerms] {
    set master_name [[[$pin getInst] getMaster] getName]
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    } elseif { [string match SDFH* $master_name] || [string match DFF* $master_name] } {
      incr registers
    }
  }
  if { $registers > 0 && $driver != "" && [[$driver findITerm A] getNet] != "NULL" } {
    lappend leaves [list $driver {*}[[$driver getBBox] xMin] [[$driver getBBox] yMin]]
  }
}
if { [llength $leaves] == 0 } {
  utl::error FLW 941 "clock tree: no leaf buffers found on clk"
}

report_arrivals $block "as built"
upsize_clock_buffers $block
set arrivals [register_arrivals $block]
set mean [expr [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]]

# A memory clock pin loads its driver like 25 flops, so each pin gets a
# BUFx12 of its own (a register file's read and write clock on one BUFx12
# read 65 ps at SS). It is driven from the nearest leaf's input net or a net
# further up the same branch, whichever brings the pin nearest the
# registers' mean arrival.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
foreach pin $::tile_memory_clock_pins {
  set memory [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr ([$box xMin] + [$box xMax]) / 2]
  set pin_y [expr ([$box yMin] + [$box yMax]) / 2]
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr abs($x - $pin_x) + abs($y - $pin_y)]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$count]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set probe "[$memory getName]/[[$pin getMTerm] getName]"

  # up to three levels above the leaf
  set best ""
  set best_error 0
  set driver $nearest
  for { set level 1 } { $level <= 3 && $driver != "" } { incr level } {
    set source [[$driver findITerm A] getNet]
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set arrival [get_property [get_pins $probe] arrival_max_rise]
    set error [expr abs($arrival - $mean)]
    if { $best == "" || $error < $best_error } {
      set best $source
      set best_error $error
      set best_arrival $arrival
    }
    set driver ""
    foreach load [$source getITerms] {
      if { [$load isOutputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]] } {
        set driver [$load getInst]
      }
    }
  }
  [$buffer findITerm A] connect $best
  utl::info FLW 942 [format "clock tree: %s from %s, %.1f ps against a register mean of %.1f ps" \
    $probe [$best getName] $best_arrival $mean]
  incr count
}

# the memory buffers and the nets that took them
upsize_clock_buffers $block
report_arrivals $block "sized"
global_connect
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
# scan_en is left free for the repair, so that the scan hops of shift mode
# get their hold buffers too.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

puts "\n== clock tree, before repair"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "\n== clock tree, after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
