namespace eval engine { }

# func keeps the scenes that the libraries were read for, and shift gets one
# of its own at each corner, so that every repair sees both modes at once
proc engine::define_modes { } {
  set_mode func
  set_mode shift
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env(${corner}_LIB_FILES)
  }
  set_mode func
}

# The constraints pick their mode from SIGNOFF_MODE, and each mode's port
# budgets count from its own registers' mean arrival.
proc engine::read_modes { } {
  foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(ENGINE_CONSTRAINTS)
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc engine::scenes { } {
  return [lmap scene [sta::scenes] { $scene name }]
}

# worst setup and hold of each scene, one line each
proc engine::report_scenes { label } {
  foreach scene [engine::scenes] {
    set line [format "engine %s %-8s" $label $scene]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] 0]
      set slack [expr { $path == "" ? "none" : [format %+.1f [get_property $path slack]] }]
      append line [format "  %s %s" [expr { $delay == "max" ? "setup" : "hold" }] $slack]
      if { $path != "" } {
        append line " at [get_full_name [get_property $path endpoint]]"
      }
    }
    puts $line
  }
}

# Hold repair may also turn a buffer into a delay cell, which then escapes
# the count of hold cells: engine-hold-3c's sessions made 179 of the east
# inputs' port buffers into HB1xp67 and HB2xp67. The flow's own buffers are
# held while it runs, so that every delay it adds is a cell named hold*.
proc engine::hold_plain_buffers { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^BUF} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]] && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc engine::release_buffers { held } {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
