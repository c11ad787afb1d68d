# The tile is timed by views whose port arcs carry its figures, so that the
# slack at a tile pin is what is left of its budget. The spine pins take
# func's figures in shift too, over the same wires, so shift is judged on the
# minimum side alone, where func's fast view serves: the tile's reference
# register and hold uncertainty are the same in both modes.
source [file join [file dirname [info script]] boundary.tcl]
source [file join [file dirname [info script]] hold_sessions.tcl]
if { [info exists ::env(TIMER_SETTINGS)] } {
  source $::env(TIMER_SETTINGS)
}
set label $::env(BOUNDARY_LABEL)
set views $::env(BOUNDARY_VIEWS)
set tree_built $::env(BOUNDARY_TREE)
set corner_of {WC SS BC FF}

# the engine's libraries of a corner, with the tile's budget view
proc boundary_libs { corner } {
  global views corner_of
  set libs {}
  set found 0
  foreach lib $::env(${corner}_LIB_FILES) {
    if { [string match spmspv_tile_*.lib [file tail $lib]] } {
      set lib $views/spmspv_tile_func_[dict get $corner_of $corner].lib
      incr found
    }
    lappend libs $lib
  }
  if { $found != 1 } {
    utl::error FLW 896 "boundary report: no single tile view among the $corner libraries"
  }
  return $libs
}

foreach corner $::env(CORNERS) {
  set ::env(${corner}_LIB_FILES) [boundary_libs $corner]
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(BOUNDARY_ODB)
engine::define_modes

# Before the tree the clocks are ideal, and the timer sets the tiles' clock
# pins back by the tree inside the tile, so that the tile's registers, and
# near enough its reference register, count from the same edge as the
# spine's registers.
set ::clock_tree_built $tree_built
if { [info exists ::env(BOUNDARY_SPEF)] } {
  foreach scene [engine::scenes] {
    read_spef -corner $scene $::env(BOUNDARY_SPEF)
  }
}
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  read_sdc -mode $mode $::env(ENGINE_CONSTRAINTS)
  set_mode $mode
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }
}
set_mode func
if { ![info exists ::env(BOUNDARY_SPEF)] } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# every tile signal pin in each mode, the maximum figures at the slow
# corner and the minimum figures at the fast one
set pins {}
foreach pin [get_pins -of_objects [get_cells u_tile_*]] {
  if { [engine::boundary_pin [get_name $pin]] } {
    lappend pins $pin
  }
}
set over_pins {}
set totals {}
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    set side [expr { [dict get $corner_of $corner] == "SS" ? "max" : "min" }]
    if { $mode == "shift" && $side == "max" } {
      continue
    }
    set scene [expr { $mode == "func" ? $corner : "shift_$corner" }]
    set_mode $mode
    set rows [dict create]
    foreach pin $pins {
      set name [get_full_name $pin]
      set tile [lindex [split $name /] 0]
      set direction [get_property $pin direction]
      if { $direction == "input" } {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1] 0]
      } else {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -scenes $scene -group_path_count 1] 0]
      }
      if { $path == "" } {
        continue
      }
      set slack [get_property $path slack]
      dict lappend rows $tile,$direction [list $slack $name]
      if { $slack < 0 } {
        lappend over_pins [list $slack $mode $side $name [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    set over_count 0
    foreach tile [lsort [engine::instances_of spmspv_tile]] {
      set line [format "engine budgets %s: %-5s %s %s" $label $mode $side $tile]
      foreach direction {input output} {
        if { ![dict exists $rows $tile,$direction] } {
          append line "  no timed $direction"
          continue
        }
        set sorted [lsort -real -index 0 [dict get $rows $tile,$direction]]
        set over [llength [lsearch -all -inline -regexp [lmap row $sorted { expr { [lindex $row 0] < 0 } }] 1]]
        incr over_count $over
        lassign [lindex $sorted 0] worst worst_pin
        append line [format "  %ss %d, %d over, worst %+.1f ps at %s" $direction [llength $sorted] $over $worst \
          [lindex [split $worst_pin /] 1]]
      }
      puts $line
    }
    dict set totals "$mode $side" $over_count
  }
}
set_mode func

puts [format "engine budgets %s: pins over their figure: %s" $label \
  [join [lmap {key count} $totals { format "%s %d" $key $count }] ", "]]
foreach row [lrange [lsort -real -index 0 $over_pins] 0 19] {
  lassign $row slack mode side name start end
  puts [format "engine budgets %s: over %s %s %s by %.1f ps, from %s to %s" $label $mode $side $name [expr { -$slack }] $start $end]
}

# The rule on the placed nets, and once routed, each chain net's routed
# length.
set nets [engine::boundary_nets]
engine::report_boundary $label $nets
if { [info exists ::env(BOUNDARY_SPEF)] } {
  engine::report_routes $label $nets
}

# The tree gives each facing register the branch of the column where it
# stands, which is balanced onto that column's tiles. A register far from
# its tile sits on another column's branch, whose offset from its own
# tile's arrival the budgets must allow.
proc branch_of { register } {
  set net [[$register findITerm CLK] getNet]
  for { set depth 0 } { $depth < 40 && $net != "NULL" } { incr depth } {
    if { [regexp {clk_(face|spine)_([0-3])} [$net getName] -> kind column] } {
      return $column
    }
    if { [regexp {clk_port} [$net getName]] } {
      return port
    }
    set driver [engine::driver_of $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [expr { [string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [engine::input_iterm $inst] }]
    set net [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
  }
  return none
}
if { $tree_built } {
  set away [dict create]
  set counted 0
  dict for {key entry} $nets {
    if { [dict get $entry exempt] || [dict get $entry reason] != "" } {
      continue
    }
    set tiles [lsort -unique [lmap pin [dict get $entry pins] { [$pin getInst] getName }]]
    set columns [lsort -unique [lmap tile $tiles { expr { [string range $tile end end] / 2 } }]]
    foreach register [dict get $entry register] {
      incr counted
      set branch [branch_of $register]
      if { $branch ni $columns } {
        dict lappend away "[join $tiles ,] on $branch" [$register getName]
      }
    }
  }
  set far 0
  dict for {where registers} $away {
    incr far [llength $registers]
    puts "engine boundary $label: [llength $registers] facing registers of $where, first [lindex $registers 0]"
  }
  puts "engine boundary $label: $far of $counted facing registers on the branch of another column"
}
