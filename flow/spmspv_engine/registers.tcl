namespace eval engine { }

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
