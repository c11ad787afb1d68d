# The place-and-route tool's timer counts some delays that the sign-off
# timer does not, so its settings for sign-off's reading come first.
source $env(TIMER_SETTINGS)

foreach library $env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $env(TILE_NETLIST)
read_verilog $env(ENGINE_NETLIST)
link_design spmspv_engine

set tiles {}
foreach inst [get_cells u_tile_*] {
  lappend tiles [get_full_name $inst]
}
if { [llength $tiles] != 8 } {
  puts "flat read: [llength $tiles] tile instances, not 8"
  exit 1
}

# each instance takes the tile's parasitics under its own path
read_spef $env(ENGINE_SPEF)
foreach tile $tiles {
  read_spef -path $tile $env(TILE_SPEF)
}

# nets without parasitics
set sram_cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  puts "flat read: no parasitic annotation report"
  exit 1
}
set driven [llength [get_nets -hierarchical *]]
set unloaded {}
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin eq "" } {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set others [expr { $net eq "" ? {} : [get_pins -quiet -of_objects $net] }]
  if { [llength $others] > ([get_property $pin is_port] ? 0 : 1) } {
    lappend loaded $name
    continue
  }
  if { [get_property $pin is_port] } {
    set class "input port"
  } elseif { [get_property [get_property [get_property $pin instance] liberty_cell] name] in $sram_cells } {
    set class "memory output"
  } else {
    set class "cell output"
  }
  dict lappend unloaded $class $name
}

# Sign-off times the engine with the tile's timing model, which is no sink
# of the tree, so the port budgets count from the mean over the engine's own
# registers. The tiles' clock inputs are cut while the constraints are read,
# to keep the tiles' registers out of that mean here too.
set tile_clock_loads {}
foreach tile $tiles {
  foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk]] {
    if { [get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] } {
      lappend tile_clock_loads $pin
    }
  }
}
if { [llength $tile_clock_loads] < 8 } {
  puts "flat read: [llength $tile_clock_loads] clock loads found in the tiles"
  exit 1
}

# The constraints read clock_tree_built too. Once it is set, the port budgets
# count from the mean clock arrival at the port registers. A placed netlist
# has no tree, so its clocks stay ideal and the budgets count from the edge.
set ::clock_tree_built [expr { [info exists env(CLOCK_TREE_BUILT)] && $env(CLOCK_TREE_BUILT) }]
set ::SIGNOFF_MODE $env(SIGNOFF_MODE)
set_disable_timing $tile_clock_loads
read_sdc $env(ENGINE_SDC)
unset_disable_timing $tile_clock_loads
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# analysis as at sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The tile's own constraints are not read flat, so its SRAM derates are
# repeated here: their views are typical only.
foreach macro $sram_cells {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Each tile pin joins two nets, the top's part from the engine's SPEF and
# the part inside from the tile's. A part that is missing leaves its loads
# with no wire delay at all, which no driver report shows.
set joined 0
set constant 0
set ideal 0
set unjoined {}
set undriven {}
foreach tile $tiles {
  foreach boundary [get_pins $tile/*] {
    set loads {}
    foreach net [list [get_nets -of_objects $boundary] [get_nets [get_full_name $boundary]]] {
      foreach pin [get_pins -quiet -of_objects $net] {
        if { ![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" } {
          lappend loads $pin
        }
      }
    }
    foreach load $loads {
      set end [get_property $load arrival_max_rise]
      if { ![string is double -strict $end] || abs($end) > 1e30 } {
        incr constant
        continue
      }
      if { !$::clock_tree_built && [get_property $load is_clock] } {
        incr ideal
        continue
      }
      set drivers [lsearch -all -inline -not -exact [get_fanin -to $load -flat -pin_levels 1] $load]
      if { [llength $drivers] != 1 } {
        lappend undriven [get_full_name $load]
      } elseif { $end > [get_property [lindex $drivers 0] arrival_max_rise] } {
        incr joined
      } else {
        lappend unjoined [get_full_name $load]
      }
    }
  }
}
# A loaded net that the mode holds constant, such as one from a tie cell,
# carries no transition, so its parasitics reach no path.
set held {}
set missing {}
foreach name $loaded {
  set pin [get_pins -quiet $name]
  set arrival [expr { $pin eq "" ? "" : [get_property $pin arrival_max_rise] }]
  if { [string is double -strict $arrival] && abs($arrival) > 1e30 } {
    lappend held $name
  } else {
    lappend missing $name
  }
}
set parasitics_failed [expr { [llength $missing] + $partial + [llength $unjoined] + [llength $undriven] > 0 }]

# parasitics summary
puts [format "parasitics: %d of %d nets without, %d of them with a load, %d partly annotated" \
  $unannotated $driven [llength $missing] $partial]
foreach class [lsort [dict keys $unloaded]] {
  puts [format "  %-14s %4d drive nothing" $class [llength [dict get $unloaded $class]]]
}
if { [llength $held] > 0 } {
  puts [format "  %-14s %4d drive loads but are held constant" "constant" [llength $held]]
}
foreach name [lrange $missing 0 19] {
  puts "  no parasitics on a loaded net: $name"
}
puts [format "  tile pins: %d loads joined across the boundary, %d constant, %d not joined%s" \
  $joined $constant [llength $unjoined] [expr { $ideal > 0 ? ", $ideal on ideal clocks" : "" }]]
foreach name [lrange $unjoined 0 19] {
  puts "  no wire to a load across a tile pin: $name"
}
foreach name [lrange $undriven 0 19] {
  puts "  no single driver for a load across a tile pin: $name"
}
