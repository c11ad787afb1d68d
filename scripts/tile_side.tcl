source $env(TIMER_SETTINGS)

foreach library $env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $env(TILE_NETLIST)
link_design spmspv_tile

# The constraints are read as the tile's sign-off reads them, with the
# parasitics read again afterwards, since a load set by the constraints is
# timed wrongly until then.
read_spef $env(TILE_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $env(SIGNOFF_MODE)
source $env(TILE_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $env(TILE_SPEF)

set corner $env(FLAT_CORNER)
if { ![dict exists {SS max FF min} $corner] } {
  puts "tile side: no side to read at corner $corner"
  exit 1
}
set side [dict get {SS max FF min} $corner]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set uncertainty [expr { $side eq "max" ? 40.0 : 8.0 }]

proc ps { seconds } {
  return [expr { $seconds * 1e12 }]
}

# Figures and reference register as the tile's sign-off wrote them. The
# file is in nanoseconds, which its own clock period shows.
if { [catch { open $env(TILE_FIGURES) } file] } {
  puts "tile side: cannot read $env(TILE_FIGURES)"
  exit 1
}
set text [read $file]
close $file
if { ![regexp -line {^create_clock .*-period ([0-9.]+)} $text -> written_period] || abs($written_period * 1000.0 - $period) > 0.5 } {
  puts "tile side: no clock of $period ps in $env(TILE_FIGURES)"
  exit 1
}
set figures {}
set references {}
foreach {line kind value sides reference port} [regexp -all -inline -line \
    {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{[^\}]+\}\] (-min|-max)[^\[]*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $text] {
  dict set figures $port [string range $sides 1 end] [expr { $value * 1000.0 }]
  lappend references $reference
}
set references [lsort -unique $references]
if { [llength $references] != 1 } {
  puts "tile side: the figures name the references {$references}, not one"
  exit 1
}
set reference [get_pins [lindex $references 0]]
set edge [list -clock $clock -reference_pin $reference]
puts [format "tile side %s %s: reference %s, late %.1f early %.1f ps" $env(SIGNOFF_MODE) $corner \
  [get_full_name $reference] [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]

set groups {
  load          input  {ld_valid ld_mem ld_addr[*] ld_data[*]}
  broadcast     input  {bc_valid bc_swap bc_data[*]}
  result_credit input  {out_credit}
  reset         input  {rst_n}
  bc_credit     output {bc_credit}
  status        output {stat_busy stat_grants[*] clear_done buf_sel ld_written}
  result        output {out_end out_row[*] out_sum[*]}
  out_valid     output {out_valid}
}

proc worst_paths { groups side } {
  set found {}
  foreach {group direction patterns} $groups {
    foreach port [get_ports $patterns] {
      set ends [expr { $direction eq "input" ? "-from" : "-to" }]
      set path [lindex [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
      if { $path eq "" } {
        continue
      }
      set slack [ps [$path slack]]
      set ends [expr { $direction eq "input" ? [get_full_name [get_property $path endpoint]] : [get_full_name [get_property $path startpoint]] }]
      dict set found [get_full_name $port] [list $slack $ends]
    }
  }
  return $found
}

# delay of the pin buffer at a port, through its real load
proc pin_buffer { port direction } {
  global side
  set net [get_nets -quiet -of_objects $port]
  if { $net eq "" } {
    return ""
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] ne [expr { $direction eq "input" ? "input" : "output" }] } {
      continue
    }
    set cell [get_property $pin instance]
    set other [get_pins -of_objects $cell -filter "direction == [expr { $direction eq "input" ? "output" : "input" }]"]
    if { [llength $other] != 1 } {
      continue
    }
    lassign [expr { $direction eq "input" ? [list $pin $other] : [list $other $pin] }] from to
    foreach edge {rise fall} {
      set delay [expr { [get_property $to arrival_${side}_$edge] - [get_property $from arrival_${side}_$edge] }]
      if { abs($delay) < 1e6 && ($worst eq "" || $delay > [lindex $worst 0]) } {
        set worst [list $delay [get_property [get_property $cell liberty_cell] name]]
      }
    }
  }
  return $worst
}

# every figure at 0 ps on the reference edge
foreach {group direction patterns} $groups {
  set ports [get_ports $patterns]
  if { $direction eq "input" } {
    set_input_delay {*}$edge -$side 0 $ports
  } else {
    set_output_delay {*}$edge -$side 0 $ports
  }
}
set at_zero [worst_paths $groups $side]

# With the figure at 0 ps the slack is what the tile leaves to the top. At
# SS the tile's side is period - setup uncertainty - that slack, which is
# period - uncertainty - figure - slack at the figure. At FF it is the least
# figure that still holds: -slack for an input, and for an output the time
# that the tile holds past the reference edge, slack + hold uncertainty.
set failures 0
puts [format "  %-14s %-6s %5s %8s %9s %9s  %s" group dir ports figure slack "tile side" "worst port and its register"]
foreach {group direction patterns} $groups {
  set worst ""
  set count 0
  set unloaded {}
  set buffer ""
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if { ![dict exists $figures $name $side] } {
      puts "  $group: $name has no -$side figure"
      incr failures
      continue
    }
    if { ![dict exists $at_zero $name] } {
      set net [get_nets -quiet -of_objects $port]
      if { $direction eq "input" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0) } {
        lappend unloaded $name
        continue
      }
      puts "  $group: $name has no timed path"
      incr failures
      continue
    }
    incr count
    set delay [pin_buffer $port $direction]
    if { $delay ne "" && ($buffer eq "" || [lindex $delay 0] > [lindex $buffer 0]) } {
      set buffer $delay
    }
    lassign [dict get $at_zero $name] zero register
    set figure [dict get $figures $name $side]
    set slack [expr { $side eq "max" ? $zero - $figure : $zero + $figure }]
    if { $worst eq "" || $zero < [lindex $worst 0] } {
      set worst [list $zero $slack $figure $name $register]
    }
  }
  if { $worst eq "" } {
    continue
  }
  lassign $worst zero slack figure name register
  if { $side eq "max" } {
    set used [expr { $period - $uncertainty - $zero }]
  } else {
    set used [expr { $direction eq "input" ? -$zero : $zero + $uncertainty }]
  }
  puts [format "  %-14s %-6s %5d %8.1f %9.1f %9.1f  %s, %s" $group $direction $count $figure $slack $used $name $register]
  if { $buffer ne "" } {
    puts [format "    pin buffer %s up to %.1f ps" [lindex $buffer 1] [lindex $buffer 0]]
  }
  if { [llength $unloaded] > 0 } {
    puts "    without a load in the tile: [join $unloaded {, }]"
  }
}
puts "  figure and slack as the tile's sign-off constraints give them; tile side in ps from the reference edge"

if { $failures > 0 } {
  puts "FAIL tile side $corner: $failures ports unread"
  exit 1
}
puts "PASS tile side $corner"
