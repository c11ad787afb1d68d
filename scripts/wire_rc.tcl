set layers {M4 M5 M6 M7}
set local_layers {M2}
set probe_length 100.0

set out [file dirname $env(WIRE_RC)]
file mkdir $out

# layer RC of the flow's estimate
set estimate {}
set reader [interp create -safe]
proc record_layer_rc { args } {
  global estimate
  set name [lindex $args [expr { [lsearch $args -layer] >= 0 ? [lsearch $args -layer] + 1 : [lsearch $args -via] + 1 }]]
  set at [lsearch $args -resistance]
  if { $at >= 0 } {
    dict set estimate $name resistance [lindex $args $at+1]
  }
  set at [lsearch $args -capacitance]
  if { $at >= 0 } {
    dict set estimate $name capacitance [lindex $args $at+1]
  }
}
$reader alias set_layer_rc record_layer_rc
$reader alias unknown ::ignore_command
proc ignore_command { args } {
}
if { [catch { open $env(ESTIMATE_RC) } file] } {
  puts "wire rc: cannot read $env(ESTIMATE_RC)"
  exit 1
}
$reader eval [read $file]
close $file
interp delete $reader
foreach layer [concat $local_layers $layers] {
  if { ![dict exists $estimate $layer resistance] || ![dict exists $estimate $layer capacitance] } {
    puts "wire rc: $env(ESTIMATE_RC) gives no RC for $layer"
    exit 1
  }
}

# test structures for the extraction rules
# Each layer gets a 100 um wire between two wires at its minimum pitch, with
# crossing wires on every second track of the layers below and above, as in
# a full routing channel. A lone probe wire is extracted beside it.
read_lef $env(TECH_LEF)
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set all_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_pitch { name } {
  global tech micron
  return [expr { [[$tech findLayer $name] getPitch] / double($micron) }]
}
proc layer_width { name } {
  global tech micron
  return [expr { [[$tech findLayer $name] getWidth] / double($micron) }]
}
proc horizontal { name } {
  global tech
  return [expr { [[$tech findLayer $name] getDirection] eq "HORIZONTAL" }]
}
proc dbu { microns } {
  global micron
  return [expr { round($microns * $micron) }]
}

set pins {}
set nets {}
proc add_net { name segments } {
  global pins nets
  lassign [lindex $segments 0] layer x0 y0 x1 y1
  set half [expr { round([layer_width $layer] * 500) }]
  lappend pins "- ${name}_a + NET $name + DIRECTION INPUT + USE SIGNAL + LAYER $layer ( -$half -$half ) ( $half $half ) + PLACED ( [dbu $x0] [dbu $y0] ) N ;"
  lappend pins "- ${name}_b + NET $name + DIRECTION OUTPUT + USE SIGNAL + LAYER $layer ( -$half -$half ) ( $half $half ) + PLACED ( [dbu $x1] [dbu $y1] ) N ;"
  set routed {}
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    lappend routed "$layer ( [dbu $x0] [dbu $y0] ) ( [dbu $x1] [dbu $y1] )"
  }
  lappend nets "- $name ( PIN ${name}_a ) ( PIN ${name}_b ) + ROUTED [join $routed "\n    NEW "] ;"
}

# a straight wire along the layer's direction from (x, y)
proc run_along { layer x y length offset } {
  if { [horizontal $layer] } {
    return [list $layer $x [expr { $y + $offset }] [expr { $x + $length }] [expr { $y + $offset }]]
  }
  return [list $layer [expr { $x + $offset }] $y [expr { $x + $offset }] [expr { $y + $length }]]
}

set origin 10.0
foreach layer $layers {
  set pitch [layer_pitch $layer]
  add_net probe_$layer [list [run_along $layer $origin $origin $probe_length 0]]
  add_net side_a_$layer [list [run_along $layer $origin $origin $probe_length $pitch]]
  add_net side_b_$layer [list [run_along $layer $origin $origin $probe_length -$pitch]]
  set index [lsearch $all_layers $layer]
  foreach neighbour [list [lindex $all_layers $index-1] [lindex $all_layers $index+1]] {
    set step [expr { 2 * [layer_pitch $neighbour] }]
    set count 0
    for { set along 0.0 } { $along <= $probe_length } { set along [expr { $along + $step }] } {
      if { [horizontal $layer] } {
        set crossing [list $neighbour [expr { $origin + $along }] [expr { $origin - 1.0 }] [expr { $origin + $along }] [expr { $origin + 1.0 }]]
      } else {
        set crossing [list $neighbour [expr { $origin - 1.0 }] [expr { $origin + $along }] [expr { $origin + 1.0 }] [expr { $origin + $along }]]
      }
      add_net cross_${neighbour}_${layer}_[incr count] [list $crossing]
    }
  }
  add_net lone_$layer [list [run_along $layer [expr { $origin + 20.0 }] [expr { $origin + 20.0 }] $probe_length 0]]
  set origin [expr { $origin + $probe_length + 40.0 }]
}
set die [dbu [expr { $origin + $probe_length + 40.0 }]]

# probe layout
set def_path [file join $out wire_rc.def]
set file [open $def_path w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN wire_rc ;"
puts $file "UNITS DISTANCE MICRONS $micron ;\nDIEAREA ( 0 0 ) ( $die $die ) ;"
puts $file "PINS [llength $pins] ;\n[join $pins \n]\nEND PINS"
puts $file "NETS [llength $nets] ;\n[join $nets \n]\nEND NETS\nEND DESIGN"
close $file
read_def $def_path

# extraction with sign-off's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
set extracted_path [file join $out extracted.spef]
write_spef $extracted_path

set file [open $extracted_path]
set text [read $file]
close $file
if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> c_scale c_unit] || ![regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> r_scale r_unit] } {
  puts "wire rc: no units in $extracted_path"
  exit 1
}
set c_fF [expr { $c_scale * [dict get {PF 1000.0 FF 1.0} $c_unit] }]
set r_kohm [expr { $r_scale * [dict get {OHM 0.001 KOHM 1.0} $r_unit] }]
set names {}
foreach {line index name} [regexp -all -inline -line {^(\*\d+)\s+(\S+)$} $text] {
  dict set names $index $name
}
set extracted {}
foreach block [lrange [split [string map [list "*D_NET" \x01] $text] \x01] 1 end] {
  set lines [split $block \n]
  lassign [lindex $lines 0] index total
  set name [expr { [dict exists $names $index] ? [dict get $names $index] : $index }]
  set resistance 0.0
  set in_res 0
  foreach line $lines {
    if { [string match "\*RES*" $line] } {
      set in_res 1
    } elseif { [string match "\*END*" $line] } {
      break
    } elseif { $in_res && [llength $line] == 4 } {
      set resistance [expr { $resistance + [lindex $line 3] }]
    }
  }
  dict set extracted $name [list [expr { $total * $c_fF }] [expr { $resistance * $r_kohm }]]
}

# per-micron RC of each layer, the larger of the estimate and the rules
puts "boundary stages: wire RC per um (R in ohm, C in fF)"
puts [format "  %-5s %9s %9s %9s %9s %9s  %s" layer "est R" "rules R" "est C" "rules C" "lone C" "taken"]
set table [open $env(WIRE_RC) w]
foreach layer $layers {
  foreach probe [list probe_$layer lone_$layer] {
    if { ![dict exists $extracted $probe] } {
      puts "wire rc: the extraction gave nothing for $probe"
      exit 1
    }
  }
  lassign [dict get $extracted probe_$layer] channel_c channel_r
  set lone_c [lindex [dict get $extracted lone_$layer] 0]
  set rules_r [expr { $channel_r / $probe_length }]
  set rules_c [expr { $channel_c / $probe_length }]
  set lone_c [expr { $lone_c / $probe_length }]
  set estimate_r [dict get $estimate $layer resistance]
  set estimate_c [dict get $estimate $layer capacitance]
  set r [expr { max($rules_r, $estimate_r) }]
  set c [expr { max($rules_c, $estimate_c) }]
  puts $table [list $layer $r $c]
  puts [format "  %-5s %9.2f %9.2f %9.4f %9.4f %9.4f  R from the %s, C from the %s" $layer \
    [expr { $estimate_r * 1000 }] [expr { $rules_r * 1000 }] $estimate_c $rules_c $lone_c \
    [expr { $r == $rules_r ? "rules" : "estimate" }] [expr { $c == $rules_c ? "rules" : "estimate" }]]
}
foreach layer $local_layers {
  puts $table [list $layer [dict get $estimate $layer resistance] [dict get $estimate $layer capacitance]]
}
foreach cut [lsearch -all -inline -regexp [dict keys $estimate] {^V\d+$}] {
  puts $table [list $cut [dict get $estimate $cut resistance] 0]
}
close $table
