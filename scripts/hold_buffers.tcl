# Hold buffers of the engine's flow by the endpoint that each one serves,
# with the clock branches of the launching and capturing registers.
foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)
set block [ord::get_db_block]

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc is_buffer { inst } {
  return [expr { [is_hold $inst] || ([regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]) }]
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list cell [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  return [list none NULL]
}

# the branch root above a clock net, through buffers and clock gates
proc branch_of { net } {
  for { set level 0 } { $level < 60 } { incr level } {
    if { [regexp {^(clk_(face|spine)_[0-9]|clk_port|clk_tiles_[0-9]|pclk)} [$net getName] -> root] } {
      return $root
    }
    lassign [driver $net] kind cell
    if { $kind != "cell" } {
      return "other"
    }
    if { [string match ICG* [[$cell getMaster] getName]] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [input_net $cell]
    }
    if { $net == "NULL" } {
      return "other"
    }
  }
  return "other"
}

proc clock_branch { cell } {
  set clock_pin [$cell findITerm CLK]
  if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" } {
    return "none"
  }
  return [branch_of [$clock_pin getNet]]
}

# the first cell ahead of a chain of buffers
proc source_of { cell } {
  while { [is_buffer $cell] } {
    lassign [driver [input_net $cell]] kind cell
    if { $kind != "cell" } {
      return [list $kind $cell]
    }
  }
  return [list cell $cell]
}

# the pins that a buffer's chain ends on
proc sinks_of { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [is_buffer [$iterm getInst]] } {
      lappend sinks {*}[sinks_of [[output_pin [$iterm getInst]] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}

proc register_class { register } {
  set branch [clock_branch $register]
  switch -- $branch {
    pclk { return "apb register" }
    clk_port { return "port register" }
    default { return "register on $branch" }
  }
}

proc sink_class { sink buffer } {
  if { [catch { $sink getInst } cell] } {
    return "output port"
  }
  set pin [[$sink getMTerm] getName]
  set master [$cell getMaster]
  if { [$master isBlock] } {
    return [expr { [string match scan_in* $pin] ? "spine to tile, scan" : "spine to tile" }]
  }
  if { $pin == "SI" } {
    lassign [source_of $buffer] kind source
    if { $kind != "cell" } {
      return "scan input from a port"
    }
    if { [[$source getMaster] isBlock] } {
      return "scan input from a tile"
    }
    set from [clock_branch $source]
    set to [clock_branch $cell]
    return [expr { $from == $to ? "scan input, one branch" : "scan input, $from to $to" }]
  }
  if { [string match ICG* [$master getName]] } {
    return "clock gate enable"
  }
  if { [$cell findITerm CLK] != "NULL" } {
    return [register_class $cell]
  }
  # logic ahead of a register: the register of its first endpoint
  set output [output_pin $cell]
  if { $output != "NULL" } {
    foreach endpoint [get_fanout -from [sta::db_to_sta_pin $output] -endpoints_only -only_cells] {
      set register [sta::sta_to_db_inst $endpoint]
      if { $register != "NULL" && [$register findITerm CLK] != "NULL" } {
        return "[register_class $register], through logic"
      }
    }
  }
  return "other"
}

set counts [dict create]
set masters [dict create]
set total 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach cell [$block getInsts] {
  if { ![is_hold $cell] } {
    continue
  }
  incr total
  set master [$cell getMaster]
  dict incr masters [$master getName]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set classes [lsort -unique [lmap sink [sinks_of [[output_pin $cell] getNet]] { sink_class $sink $cell }]]
  dict incr counts [expr { [llength $classes] == 1 ? [lindex $classes 0] : "several: [join $classes {, }]" }]
}
foreach class [lsort [dict keys $counts]] {
  puts [format "hold buffers %6d  %s" [dict get $counts $class] $class]
}
puts [format "hold buffers %6d  in all" $total]
foreach master [lsort [dict keys $masters]] {
  puts [format "hold cells %6d  %s" [dict get $masters $master] $master]
}
puts [format "hold cells area %.2f um2" $area]

# A delay cell or buffer added by a repair under another name would escape
# the count above.
set unnamed 0
foreach cell [$block getInsts] {
  if { [regexp {^HB} [[$cell getMaster] getName]] && ![is_hold $cell] } {
    incr unnamed
  }
}
if { $unnamed > 0 } {
  error "hold buffers: $unnamed delay cells are not named hold*"
}
