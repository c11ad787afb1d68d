# Two damages of the engine's synthesized netlist, each put in by an AND
# gate ahead of one pin per unit, on which the reset reach check must fail
# on exactly those pins.
#
# core_reset puts the core reset back into two handshakes, as the spine had
# them before its port gates: the enable of the load demux's beat clock
# gate and D of the merge's result valid register each take the net that
# clears the load demux's port gate (core_rst_n).
#
# port_gate takes two handshakes from the gated pins instead of the ready
# and valid registers, as the surviving mutants H2 and H3 do: D of the
# vector broadcast's head_valid register takes vec_ready, and the enable of
# the merge's data clock gate takes res_valid. The core reset then reaches
# them only through the port gates' open registers.
# Arguments: damage (core_reset or port_gate), engine netlist, output netlist.
lassign $argv damage netlist_path output_path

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

switch -- $damage {
  core_reset {
    set gate [instance_statement {\\u_load_demux\.u_port_gate\.open\$\S* +\(}]
    set source [connection $gate RESETN]
    set pins {
      beat_enable {\\u_load_demux\.u_beat_gate\.u_icg +\(} ENA
      result_valid {\\u_merge\.res_valid_reg\$\S* +\(} D
    }
    set sources [list $source $source]
  }
  port_gate {
    foreach port {vec_ready res_valid} {
      if { [lsearch -regexp $statements "\\.Y\\($port *\\)"] < 0 } {
        fail "no gate drives the port $port"
      }
    }
    set pins {
      head_valid {\\u_vector_broadcast\.head_valid\$\S* +\(} D
      data_enable {\\u_merge\.u_data_gate\.u_icg +\(} ENA
    }
    set sources {vec_ready res_valid}
  }
  default {
    fail "unknown damage $damage, not core_reset or port_gate"
  }
}

set additions ""
set report {}
foreach {label pattern pin} $pins source $sources {
  set index [instance_statement $pattern]
  set original [connection $index $pin]
  reconnect $index $pin damage_$label
  append additions " wire damage_$label;\n AND2x2_ASAP7_75t_R damage_${label}_gate (.A($original ), .B($source ), .Y(damage_$label));\n"
  lappend report "$label $pin gated by $source"
}

set text [join $statements ";"]
set module_end [string last "endmodule" $text]
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 [expr { $module_end - 1 }]]$additions[string range $text $module_end end]"
close $output
puts "reset reach damage $damage: [join $report {, }]"
