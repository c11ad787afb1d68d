# Ties the D input of the core's first reset register low, as if the core
# reset stayed asserted in every capture cycle, the fault of design review
# case 16. With rst_n high that register then captures 0, where the
# synthesized netlist loaded with the same state gives 1.
# Arguments: netlist, register instance, output netlist.
lassign $argv netlist_path register output_path

set file [open $netlist_path]
set text [read $file]
close $file

set start [string first "\\$register " $text]
if { $start < 0 } {
  puts stderr "reset held: $register not found in $netlist_path"
  exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if { ![regsub {\.D\([^)]*\)} $instance ".D(1'b0)" instance] } {
  puts stderr "reset held: $register has no D connection"
  exit 1
}
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 [expr $start - 1]]$instance[string range $text [expr $end + 1] end]"
close $output
puts "reset held: D of $register tied low"
