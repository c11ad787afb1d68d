# Clocks the first register that takes one output pin of one tile at its
# D input through a chain of buffers on its clock pin, so that the pin's
# capture comes late and the tile budget check must find the pin under its
# -min figure at FF. The max side of the pin only gains from the later
# capture.
# Arguments: engine netlist, output netlist, tile, output pin, buffers.
source [file join [file dirname [info script]] tile_pin_net.tcl]
lassign $argv netlist_path output_path tile pin stages

set file [open $netlist_path]
set text [read $file]
close $file
lassign [tile_instance $text $tile] start end
lassign [reconnect [string range $text $start $end] $pin unused] -> net

# The register is the first instance whose D input is on the pin's net, or
# on the net after the buffers and inverters that the net goes through.
proc load_of { text net pin } {
  set at [string first ".$pin\($net\)" $text]
  if { $at < 0 } {
    set at [string first ".$pin\($net \)" $text]
  }
  return $at
}
for { set hop 0 } { $hop < 8 } { incr hop } {
  set at [load_of $text $net D]
  if { $at >= 0 } {
    break
  }
  set buffer [load_of $text $net A]
  set cell_start [string last ";\n" $text $buffer]
  if { $buffer < 0 || ![regexp {^;\n\s*(BUF|INV)\S*\s[^;]*\.Y\(([^)]+)\)} [string range $text $cell_start [string first ";" $text $buffer]] -> kind net] } {
    puts stderr "late capture: no register takes $net at D"
    exit 1
  }
  set net [string trim $net]
}
if { $at < 0 } {
  puts stderr "late capture: no register within 8 buffers"
  exit 1
}
set head [string last ";\n" $text $at]
set tail [string first ";" $text $at]
set register [string range $text [expr { $head + 2 }] $tail]
if { ![regexp -indices {\.CLK\(([^)]+)\)} $register -> range] } {
  puts stderr "late capture: the register on $net has no CLK pin"
  exit 1
}
set clock [string trim [string range $register {*}$range]]
set register [string replace $register {*}$range "late_capture_clock "]
regexp {^\s*\S+\s+(\S+)} $register -> name

set chain " wire late_capture_clock;\n"
set previous $clock
for { set stage 0 } { $stage < $stages } { incr stage } {
  if { $stage == $stages - 1 } {
    set next late_capture_clock
  } else {
    set next late_capture_$stage
    append chain " wire $next;\n"
  }
  append chain " BUFx2_ASAP7_75t_R late_capture_buffer_$stage (.A($previous ), .Y($next ));\n"
  set previous $next
}

set module_end [string first "endmodule" $text $tail]
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 $head]\n$register[string range $text [expr { $tail + 1 }] [expr { $module_end - 1 }]]$chain[string range $text $module_end end]"
close $output
puts "late capture: $name, which takes $pin of $tile, clocked through $stages buffers"
