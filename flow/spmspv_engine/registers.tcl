namespace eval engine { }

# Column c spans the x range whose nearest column centre is its own, so the
# placement moves of the facing registers and the tree's branches share one
# set of boundaries.
proc engine::column_centres { } {
  set plan [engine::derive]
  set centres {}
  for { set column 0 } { $column < 4 } { incr column } {
    lassign [engine::tile_location [expr { 2 * $column }]] x
    lappend centres [expr { $x + [dict get $plan tile_w] / 2.0 }]
  }
  return $centres
}

proc engine::column_of { x } {
  set centres [engine::column_centres]
  set column 0
  for { set candidate 1 } { $candidate < 4 } { incr candidate } {
    if { abs($x - [lindex $centres $candidate]) < abs($x - [lindex $centres $column]) } {
      set column $candidate
    }
  }
  return $column
}

# low and high x of a column, the die's edges at both ends
proc engine::column_bounds { column } {
  set centres [engine::column_centres]
  set low -1e9
  set high 1e9
  if { $column < 3 } {
    set low [expr { ([lindex $centres $column] + [lindex $centres [expr { $column + 1 }]]) / 2.0 }]
  }
  if { $column > 0 } {
    set high [expr { ([lindex $centres $column] + [lindex $centres [expr { $column - 1 }]]) / 2.0 }]
  }
  return [list $low $high]
}

proc engine::leaf_names { cells } {
  set names {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst != "NULL" } {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}

# Clock branch kinds by register name: face for the registers that drive a
# tile's inputs or take its outputs, port for the first and last registers
# of the east ports, and spine, which is left out of the dictionary, for the
# rest. The chains' own pins and the clock do not count.
proc engine::register_kinds { } {
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_cells u_tile_*]] {
    if { [string match */scan_* [get_full_name $pin]] || [string match */clk [get_full_name $pin]] } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set facing [engine::leaf_names [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]]]
  set east_inputs [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
  set east_outputs [get_ports {mat_ready vec_ready res_valid res_data[*]}]
  set port_registers [engine::leaf_names [concat \
    [get_fanout -from $east_inputs -endpoints_only -only_cells] \
    [get_fanin -to $east_outputs -startpoints_only -only_cells]]]
  set kinds [dict create]
  foreach name $facing {
    dict set kinds $name face
  }
  foreach name $port_registers {
    dict set kinds $name port
  }
  return $kinds
}

proc engine::gated_registers { gate } {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

# A clock gate shares one branch with its registers, so it takes the kind
# of most of them. Taking any facing register for the whole gate put the
# 640 snapshot copies behind one gate on a facing branch, 90 ps after the
# counters that they copy.
proc engine::sink_kind { inst kinds } {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    return [expr { [dict exists $kinds [$inst getName]] ? [dict get $kinds [$inst getName]] : "spine" }]
  }
  set count [dict create port 0 face 0 spine 0]
  foreach register [engine::gated_registers $inst] {
    dict incr count [engine::sink_kind $register $kinds]
  }
  set best port
  foreach kind {face spine} {
    if { [dict get $count $kind] > [dict get $count $best] } {
      set best $kind
    }
  }
  return $best
}
