# placement rule for boundary nets
set reach 300.0
set spacing 50.0
set detour 1.3
set layers {M4 M5 M6 M7}
set repeater BUFx4_ASAP7_75t_R
set launch_registers {SDFHx1_ASAP7_75t_R SDFHx2_ASAP7_75t_R SDFHx4_ASAP7_75t_R}
set launch_driver INVx3_ASAP7_75t_R
set output_pin_buffer BUFx4_ASAP7_75t_R
set input_pin_buffer BUFx2_ASAP7_75t_R
set reset_gate AND2x2_ASAP7_75t_R
set capture_register SDFHx1_ASAP7_75t_R
set settle_stages 6
set shorter_reaches {150.0 200.0 250.0}
set clock_slew 60.0
set local_wire 2.0
set local_layer M2

set out $env(STAGE_OUT)
file mkdir $out

# per-micron RC of each layer and via, as the extraction step wrote it
if { [catch { open $env(WIRE_RC) } file] } {
  puts "boundary stages: cannot read $env(WIRE_RC)"
  exit 1
}
set rc {}
foreach line [split [read $file] \n] {
  if { [llength $line] == 3 } {
    dict set rc [lindex $line 0] [lrange $line 1 2]
  }
}
close $file
foreach layer [concat $local_layer $layers] {
  if { ![dict exists $rc $layer] } {
    puts "boundary stages: $env(WIRE_RC) gives no RC for $layer"
    exit 1
  }
}

read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}
foreach library $env(FLAT_LIBS) {
  read_liberty $library
}
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# boundary chains, placed nowhere in particular, since their wires take
# the per-micron RC below and not the layout's
set components {}
set chain_nets {}
set wires {}
set ports {clk tie_low tie_high}
proc cell { name master } {
  global components
  lappend components "- $name $master + PLACED ( 0 0 ) N ;"
}
proc connect { net args } {
  global chain_nets
  foreach pin $args {
    dict lappend chain_nets $net $pin
  }
}
proc wire { net driver load layer length } {
  global wires
  connect $net $driver $load
  dict set wires $net [list $layer $length]
}
proc register { name master } {
  cell $name $master
  connect tie_low [list $name SE] [list $name SI]
  connect clk [list $name CLK]
}

# repeaters from an input port, each driving length um of layer, so that
# the last one's output slew has settled
proc repeaters { chain layer length } {
  global ports repeater settle_stages
  lappend ports ${chain}_in
  connect ${chain}_in [list ${chain}_r0 A]
  for { set stage 0 } { $stage < $settle_stages } { incr stage } {
    cell ${chain}_r$stage $repeater
    wire ${chain}_w$stage [list ${chain}_r$stage Y] [list ${chain}_r[expr { $stage + 1 }] A] $layer $length
  }
  return ${chain}_r$settle_stages
}

# repeater rate on each layer, at the rule's spacing and at others to
# show where it stands against the repeater's best
set rate_lengths [lsort -real -unique [list 20.0 30.0 40.0 $spacing [expr { $spacing * $detour }] 80.0 100.0 130.0 160.0 200.0]]
foreach layer $layers {
  foreach length $rate_lengths {
    set last [repeaters rate_${layer}_[expr { round($length * 10) }] $layer $length]
    cell $last $repeater
  }
}

# The top's side of a tile input, as the check measures it: the facing
# register, its QN inverter beside it, repeaters every routed segment and
# the last segment into the tile's input pin buffer. The buffer drives a
# register beside it, to give it a load.
set routed [expr { $spacing * $detour }]
set reaches [concat $reach $shorter_reaches]
proc segment_count { distance } {
  global spacing
  return [expr { int(ceil($distance / $spacing - 1e-9)) }]
}
foreach distance $reaches {
  set segments [segment_count $distance]
  foreach layer $layers {
    foreach master $launch_registers {
      set chain in_${layer}_[lindex [split $master _] 0]_[expr { round($distance) }]
      register ${chain}_launch $master
      cell ${chain}_driver $launch_driver
      wire ${chain}_q [list ${chain}_launch QN] [list ${chain}_driver A] $local_layer $local_wire
      set driver [list ${chain}_driver Y]
      for { set stage 1 } { $stage < $segments } { incr stage } {
        cell ${chain}_r$stage $repeater
        wire ${chain}_w$stage $driver [list ${chain}_r$stage A] $layer $routed
        set driver [list ${chain}_r$stage Y]
      }
      cell ${chain}_pin $input_pin_buffer
      wire ${chain}_w$segments $driver [list ${chain}_pin A] $layer $routed
      register ${chain}_load $capture_register
      wire ${chain}_p [list ${chain}_pin Y] [list ${chain}_load D] $local_layer $local_wire
    }
  }
}

# the same with the facing register beside the pin, for the minimum side
foreach master $launch_registers {
  set chain near_[lindex [split $master _] 0]
  register ${chain}_launch $master
  cell ${chain}_driver $launch_driver
  wire ${chain}_q [list ${chain}_launch QN] [list ${chain}_driver A] $local_layer $local_wire
  cell ${chain}_pin $input_pin_buffer
  wire ${chain}_w [list ${chain}_driver Y] [list ${chain}_pin A] $local_layer $local_wire
  register ${chain}_load $capture_register
  wire ${chain}_p [list ${chain}_pin Y] [list ${chain}_load D] $local_layer $local_wire
}

# The top's side of a tile output: from the tile's output pin buffer, whose
# input slew comes from repeaters, over the same segments to the capture
# register, with and without the unit reset gate beside it. The near ones
# have the capture register beside the pin, for the minimum side.
foreach distance [concat $reaches 0.0] {
  set segments [expr { $distance > 0 ? [segment_count $distance] : 1 }]
  set length [expr { $distance > 0 ? $routed : $local_wire }]
  set wire_layers [expr { $distance > 0 ? $layers : $local_layer }]
  foreach layer $wire_layers {
    foreach gated {1 0} {
      set chain out_${layer}_[expr { $gated ? "gate" : "plain" }]_[expr { round($distance) }]
      set last [repeaters $chain $layer $routed]
      cell $last $output_pin_buffer
      set driver [list $last Y]
      for { set stage 1 } { $stage < $segments } { incr stage } {
        cell ${chain}_s$stage $repeater
        wire ${chain}_v$stage $driver [list ${chain}_s$stage A] $layer $length
        set driver [list ${chain}_s$stage Y]
      }
      register ${chain}_capture $capture_register
      if { $gated } {
        cell ${chain}_gate $reset_gate
        wire ${chain}_v$segments $driver [list ${chain}_gate A] $layer $length
        connect tie_high [list ${chain}_gate B]
        wire ${chain}_d [list ${chain}_gate Y] [list ${chain}_capture D] $local_layer $local_wire
      } else {
        wire ${chain}_v$segments $driver [list ${chain}_capture D] $layer $length
      }
    }
  }
}

# the chains as a layout without wires
set def_path [file join $out stages.def]
set file [open $def_path w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN boundary_stages ;"
puts $file "UNITS DISTANCE MICRONS $micron ;\nDIEAREA ( 0 0 ) ( 100000 100000 ) ;"
puts $file "COMPONENTS [llength $components] ;\n[join $components \n]\nEND COMPONENTS"
set pins {}
set nets {}
foreach port $ports {
  lappend pins "- $port + NET $port + DIRECTION INPUT + USE SIGNAL ;"
}
puts $file "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
foreach port $ports {
  if { ![dict exists $chain_nets $port] } {
    dict set chain_nets $port {}
  }
}
dict for {net members} $chain_nets {
  set terms [lmap member $members { format "( %s %s )" {*}$member }]
  if { $net in $ports } {
    set terms [linsert $terms 0 "( PIN $net )"]
  }
  lappend nets "- $net [join $terms] ;"
}
puts $file "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $file
read_def $def_path

# via stack from M1 to each layer
proc stack { layer } {
  global rc all_layers
  set total 0.0
  for { set cut 1 } { $cut < [lsearch $all_layers $layer] + 1 } { incr cut } {
    if { ![dict exists $rc V$cut] } {
      puts "boundary stages: no resistance for V$cut"
      exit 1
    }
    set total [expr { $total + [lindex [dict get $rc V$cut] 0] }]
  }
  return $total
}

# Every chain wire is a ladder of sections with a via stack at each end.
set sections 20
set spef_path [file join $out stages.spef]
set file [open $spef_path w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"boundary_stages\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
puts $file "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
dict for {net wire} $wires {
  lassign $wire layer length
  lassign [dict get $rc $layer] r_per_um c_per_um
  lassign [dict get $chain_nets $net] driver load
  set driver_name [join $driver :]
  set load_name [join $load :]
  set section_r [expr { $r_per_um * $length / $sections }]
  set section_c [expr { $c_per_um * $length / $sections }]
  puts $file "*D_NET $net [format %.6f [expr { $c_per_um * $length }]]\n*CONN\n*I $driver_name O\n*I $load_name I\n*CAP"
  for { set node 0 } { $node <= $sections } { incr node } {
    set share [expr { $node == 0 || $node == $sections ? 0.5 : 1.0 }]
    puts $file "[expr { $node + 1 }] $net:$node [format %.6f [expr { $share * $section_c }]]"
  }
  puts $file "*RES"
  set via [expr { [stack $layer] }]
  puts $file "1 $driver_name $net:0 [format %.6f $via]"
  for { set node 1 } { $node <= $sections } { incr node } {
    puts $file "[expr { $node + 1 }] $net:[expr { $node - 1 }] $net:$node [format %.6f $section_r]"
  }
  puts $file "[expr { $sections + 2 }] $net:$sections $load_name [format %.6f $via]"
  puts $file "*END\n"
}
close $file
read_spef $spef_path

# constraints
create_clock -name clk -period 1111 [get_ports clk]
set_input_transition $clock_slew [get_ports clk]
set_case_analysis 0 [get_ports tie_low]
set_case_analysis 1 [get_ports tie_high]
set chain_inputs [get_ports *_in]
set_input_delay 0 -clock clk $chain_inputs
set_input_transition 20 $chain_inputs

set corner $env(FLAT_CORNER)
if { ![dict exists {SS max FF min} $corner] } {
  puts "boundary stages: no side to measure at corner $corner"
  exit 1
}
set side [dict get {SS max FF min} $corner]
set derate_sense [dict get {max late min early} $side]
set derated [dict get {max 1.05 min 0.95} $side]

proc arrival { pin edge } {
  global side
  return [get_property [get_pins $pin] arrival_${side}_$edge]
}
proc slew { pin } {
  global side
  return [expr { max([get_property [get_pins $pin] slew_${side}_rise], [get_property [get_pins $pin] slew_${side}_fall]) }]
}
proc stage_delay { from to } {
  global side
  return [tcl::mathfunc::$side [expr { [arrival $to rise] - [arrival $from rise] }] [expr { [arrival $to fall] - [arrival $from fall] }]]
}
proc reached { pin } {
  global side
  return [tcl::mathfunc::$side [arrival $pin rise] [arrival $pin fall]]
}
proc check_at { pin } {
  global side
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -group_path_count 1] 0]
  if { $path eq "" } {
    puts "boundary stages: no timed path to $pin"
    exit 1
  }
  return [expr { [$path margin] * 1e12 }]
}

foreach derate [list 1.00 $derated] {
  set_timing_derate -$derate_sense $derate -cell_delay
  set_timing_derate -$derate_sense $derate -net_delay
  puts "\nboundary stages at $corner, $derate_sense derate $derate"

  if { $side eq "min" } {
    puts "  input, facing register beside the pin: earliest arrival at the tile's $input_pin_buffer"
    foreach master $launch_registers {
      set chain near_[lindex [split $master _] 0]
      puts [format "    %-20s CK->QN %5.1f  at pin %5.1f" $master [reached ${chain}_launch/QN] [reached ${chain}_pin/A]]
    }
    puts "  output, capture register beside the pin: from the pin buffer's input to D, less hold"
    foreach end {gate plain} {
      set chain out_${local_layer}_${end}_0
      set start ${chain}_r$settle_stages/A
      set capture ${chain}_capture/D
      set delay [expr { [reached $capture] - [reached $start] }]
      set hold [check_at $capture]
      puts [format "    %-6s delay %5.1f  hold %5.1f  side %5.1f" $end $delay $hold [expr { $delay - $hold }]]
    }
    continue
  }

  # repeater stage: from one repeater's input to the next one's
  puts "  repeater $repeater, stage from input to next input, ps"
  puts [format "    %-5s %7s %8s %9s %9s %9s" layer "wire um" stage "ps/um" "out slew" "in slew"]
  foreach layer $layers {
    foreach length $rate_lengths {
      set chain rate_${layer}_[expr { round($length * 10) }]
      set from ${chain}_r[expr { $settle_stages - 1 }]
      set delay [stage_delay $from/A ${chain}_r$settle_stages/A]
      puts [format "    %-5s %7.1f %8.1f %9.3f %9.1f %9.1f" $layer $length $delay [expr { $delay / $length }] \
        [slew $from/Y] [slew ${chain}_r$settle_stages/A]]
    }
  }

  # the top's side of an input
  foreach distance $reaches {
    set segments [segment_count $distance]
    puts "  input over $distance um: $segments segments of $routed um from the facing register to the tile's $input_pin_buffer"
    puts [format "    %-5s %-20s %8s %8s %8s %9s %9s" layer register "CK->QN" inverter "to pin" "pin slew" "buffer"]
    foreach layer $layers {
      foreach master $launch_registers {
        set chain in_${layer}_[lindex [split $master _] 0]_[expr { round($distance) }]
        set clock_to_q [reached ${chain}_launch/QN]
        set first [expr { $segments > 1 ? "${chain}_r1/A" : "${chain}_pin/A" }]
        set inverter [expr { [reached $first] - $clock_to_q }]
        puts [format "    %-5s %-20s %8.1f %8.1f %8.1f %9.1f %9.1f" $layer $master $clock_to_q $inverter [reached ${chain}_pin/A] \
          [slew ${chain}_pin/A] [stage_delay ${chain}_pin/A ${chain}_load/D]]
      }
    }
  }

  # the top's side of an output
  foreach distance $reaches {
    set segments [segment_count $distance]
    puts "  output over $distance um: $output_pin_buffer pin buffer, $segments segments of $routed um, capture $capture_register"
    puts [format "    %-5s %-6s %8s %8s %8s %8s %9s" layer end "to gate" gate setup total "D slew"]
    foreach layer $layers {
      foreach end {gate plain} {
        set chain out_${layer}_${end}_[expr { round($distance) }]
        set start ${chain}_r$settle_stages/A
        set capture ${chain}_capture/D
        set setup [check_at $capture]
        if { $end eq "gate" } {
          set to_gate [expr { [reached ${chain}_gate/A] - [reached $start] }]
          set gate [expr { [reached $capture] - [reached ${chain}_gate/A] }]
        } else {
          set to_gate [expr { [reached $capture] - [reached $start] }]
          set gate 0.0
        }
        puts [format "    %-5s %-6s %8.1f %8.1f %8.1f %8.1f %9.1f" $layer $end $to_gate $gate $setup \
          [expr { $to_gate + $gate + $setup }] [slew $capture]]
      }
    }
  }
}
