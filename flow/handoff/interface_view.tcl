foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_spef $env(DESIGN_SPEF)
read_sdc $env(DESIGN_SDC)
read_spef $env(DESIGN_SPEF)
set_propagated_clock [all_clocks]

# streaming paths
# The cones stop at registers, so they hold the port-to-register and
# register-to-port logic. Their startpoints and endpoints on clk_core are
# the port registers. The reset and lock paths into the gated outputs and the
# divider hold on pclk are left to the timing model.
set inputs [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
set outputs [get_ports {mat_ready vec_ready res_valid res_data[*]}]
set block [ord::get_db_block]
proc db_name { cell } {
  return [[sta::sta_to_db_inst $cell] getName]
}
# the cones also name the top instance, which stands for the ports
set path_cells {}
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]] {
  if { [sta::sta_to_db_inst $cell] ne "NULL" } {
    dict set path_cells [db_name $cell] [sta::sta_to_db_inst $cell]
  }
}
set capture {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if { [get_property $pin is_port] } {
    puts "interface view: [get_full_name $pin] is reached from a streaming input"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  dict set capture [$inst getName] $inst
}
set launch {}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if { [get_property $pin is_port] } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { "clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
    continue
  }
  dict set launch [$inst getName] $inst
  dict set path_cells [$inst getName] $inst
}

# A register that starts a path on another clock, such as the divider hold on
# pclk, comes in with the output cones and goes out again here, so that the
# gate it feeds keeps that input open.
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if { [get_property $pin is_port] } {
    continue
  }
  set cell [db_name [get_cells -of_objects $pin]]
  if { ![dict exists $launch $cell] && ![dict exists $capture $cell] } {
    dict unset path_cells $cell
  }
}

# side cones
# The timer takes a gate's output slew as the worst over its timed inputs,
# so each other input of a streaming path's gates keeps its own cone back to
# its registers on clk_core, which then come with their clock paths. Left
# open, the handshake's ready registers let vec_data[31] read 4.6 ps more
# optimistically than flat (release-8).
set side_pins {}
dict for {name inst} $path_cells {
  if { [$inst findITerm CLK] ne "NULL" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver ne "NULL" && ![dict exists $path_cells [$driver getName]] } {
      set pin [sta::db_to_sta_pin $iterm]
      if { [sta::pin_sim_logic_value $pin] ni {0 1} } {
        lappend side_pins $pin
      }
    }
  }
}
set side_cells 0
if { [llength $side_pins] } {
  foreach cell [get_fanin -to $side_pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" && ![dict exists $path_cells [$inst getName]] } {
      dict set path_cells [$inst getName] $inst
      incr side_cells
    }
  }
  foreach pin [get_fanin -to $side_pins -flat -startpoints_only] {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { "clk_core" in [lmap clock [get_property $pin clocks] { get_name $clock }] } {
      dict set launch [$inst getName] $inst
      dict set path_cells [$inst getName] $inst
    } else {
      dict unset path_cells [$inst getName]
    }
  }
}

# clock paths
# Every register and clock gate on a streaming path and the forwarded clock
# port are traced back through the tree to the PLL output, and no further:
# clk_core starts there, so nothing ahead of the PLL changes a streaming
# slack. A tree cell passes the clock from its CLK pin (clock gates) or from
# its one input (buffers and inverters).
set clock_cells {}
set sinks [list [[$block findBTerm clk_core_out] getNet]]
foreach inst [concat [dict values $capture] [dict values $launch]] {
  set clock_term [$inst findITerm CLK]
  if { $clock_term ne "NULL" && [$clock_term getNet] ne "NULL" } {
    lappend sinks [$clock_term getNet]
  }
}
set traced {}
while { [llength $sinks] } {
  set sinks [lassign $sinks net]
  set net_name [$net getName]
  if { [dict exists $traced $net_name] } {
    continue
  }
  dict set traced $net_name 1
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" } {
    utl::error FLW 911 "clock net $net_name has no driving cell before the PLL output"
  }
  dict set clock_cells [$driver getName] $driver
  dict set path_cells [$driver getName] $driver
  if { [$driver getName] eq "u_pll" } {
    continue
  }
  set clock_input [$driver findITerm CLK]
  if { $clock_input eq "NULL" } {
    set inputs_of_cell [lmap iterm [$driver getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $inputs_of_cell] != 1 } {
      utl::error FLW 912 "clock cell [$driver getName] has no CLK pin and [llength $inputs_of_cell] inputs"
    }
    set clock_input [lindex $inputs_of_cell 0]
  }
  lappend sinks [$clock_input getNet]
}
dict set path_cells u_pll [$block findInst u_pll]

# Every net that a path cell drives is kept with all its loads, so that each
# driver sees the load that sign-off saw. A register that only captures
# keeps no output net.
set kept_nets {}
dict for {name inst} $path_cells {
  if { [dict exists $capture $name] && ![dict exists $launch $name] && ![dict exists $clock_cells $name] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND} } {
      dict set kept_nets [$net getName] $net
    }
  }
}
foreach port [concat $inputs $outputs [get_ports clk_core_out]] {
  set net [[sta::sta_to_db_port $port] getNet]
  dict set kept_nets [$net getName] $net
}
set kept_cells $path_cells
dict for {net_name net} $kept_nets {
  foreach iterm [$net getITerms] {
    dict set kept_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}

# Pins that the func constraints hold constant, such as the scan enables of
# the port registers and the PLL bypass, keep their value by case analysis
# once their nets are gone.
# The other inputs of the path cells are left open. The timer takes a gate's
# output slew as the worst over its timed inputs, so these no longer add
# theirs, which the model check measures.
set held {}
set side_inputs 0
dict for {name inst} $kept_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [dict exists $kept_nets [$net getName]] || ![$iterm isInputSignal] } {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set pin_name [get_full_name $pin]
    set value [sta::pin_sim_logic_value $pin]
    if { $value in {0 1} } {
      lappend held $value $pin_name
    } elseif { [dict exists $path_cells $name] } {
      incr side_inputs
    }
  }
}

# The netlist keeps every port of the engine, so that the die instantiates
# the view as it does the engine, with the streaming ports connected.
set kept_count [dict size $kept_cells]
set removed 0
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { ![dict exists $kept_cells [$inst getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $kept_nets [$net getName]] } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    if { [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
write_verilog $env(VIEW_NETLIST)

set stream [open $env(VIEW_NETS) w]
puts $stream [join [lsort [dict keys $kept_nets]] \n]
close $stream

# The view's constraints are the engine's func clocks, derates and loads and
# the streaming budgets, followed by the pins held constant.
set stream [open $env(VIEW_SDC) w]
foreach part $env(VIEW_SDC_PARTS) {
  set part_stream [open $part]
  puts $stream [string trimright [read $part_stream]]
  close $part_stream
  puts $stream ""
}
puts $stream "# held pins"
puts $stream "# Scan enables and the PLL bypass are constant in func, and their nets are left out."
foreach {value pin_name} $held {
  set pattern [string map {[ \\[ ] \\]} $pin_name]
  puts $stream "set_case_analysis $value \[get_pins \{$pattern\}\]"
}
close $stream

puts "interface view: [llength $side_pins] side inputs of streaming gates followed back through $side_cells cells to their registers"
puts "interface view: $side_inputs side inputs of path cells left open"
puts "interface view: $kept_count cells ([dict size $path_cells] on paths, [dict size $clock_cells] on clock paths), [dict size $kept_nets] nets, [expr {[llength $held] / 2}] held pins, $removed cells removed"
puts "interface view: [dict size $capture] capturing and [dict size $launch] launching cells"
