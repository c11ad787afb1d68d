# Puts the core reset back into two handshakes of the engine's synthesized
# netlist, as the spine had them before its port gates: the enable of the
# load demux's beat clock gate and the D input of the merge's result valid
# register each pass an AND gate with the net that clears the load demux's
# port gate (core_rst_n). The reset reach check must fail on exactly these
# two pins.
# Arguments: engine netlist, output netlist.
lassign $argv netlist_path output_path

set file [open $netlist_path]
set statements [split [read $file] ";"]
close $file

proc fail { message } {
  puts stderr "reset reach damage: $message"
  exit 1
}

proc instance_statement { pattern } {
  global statements
  set matches [lsearch -all -regexp $statements "^\\s*\[A-Za-z0-9_\]+ $pattern"]
  if { [llength $matches] != 1 } {
    fail "[llength $matches] instances match $pattern, not 1"
  }
  return [lindex $matches 0]
}

proc connection { index pin } {
  global statements
  if { ![regexp "\\.$pin\\((\[^()\]+)\\)" [lindex $statements $index] -> net] } {
    fail "no connection of $pin in statement $index"
  }
  return [string trim $net]
}

proc reconnect { index pin net } {
  global statements
  set statement [lindex $statements $index]
  regsub "\\.$pin\\(\[^()\]+\\)" $statement ".$pin\($net \)" statement
  lset statements $index $statement
}

set gate [instance_statement {\\u_load_demux\.u_port_gate\.open\$\S* +\(}]
set core_reset [connection $gate RESETN]

set additions ""
foreach {label pattern pin} {
  beat_enable {\\u_load_demux\.u_beat_gate\.u_icg +\(} ENA
  result_valid {\\u_merge\.res_valid_reg\$\S* +\(} D
} {
  set index [instance_statement $pattern]
  set original [connection $index $pin]
  reconnect $index $pin damage_$label
  append additions " wire damage_$label;\n AND2x2_ASAP7_75t_R damage_${label}_gate (.A($original ), .B($core_reset ), .Y(damage_$label));\n"
}

set text [join $statements ";"]
set module_end [string last "endmodule" $text]
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 [expr { $module_end - 1 }]]$additions[string range $text $module_end end]"
close $output
puts "reset reach damage: u_load_demux.u_beat_gate.u_icg/ENA and u_merge.res_valid_reg D gated by $core_reset"
