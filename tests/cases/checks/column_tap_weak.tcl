# Swaps the last repeater of column 2's clock tap for the kit's weakest buffer
# (HB1xp67) in the engine's netlist, so that it drives the column's tile driver
# and branches, which the clock slew check must report on that net.
# Arguments: engine netlist, output netlist.
lassign $argv netlist_path output_path

set file [open $netlist_path]
set text [read $file]
close $file

set last 0
foreach {match step} [regexp -all -inline {\mclk_tap_2_([0-9]+)_buf \(} $text] {
  set last [expr { max($last, $step) }]
}
if { $last == 0 } {
  puts stderr "weak tap: no repeater clk_tap_2_N_buf in $netlist_path"
  exit 1
}
set buffer clk_tap_2_${last}_buf
if { ![regexp -indices "\n( *)(\[A-Za-z0-9_\]+) $buffer \\(" $text -> indent cell] } {
  puts stderr "weak tap: no cell name before $buffer"
  exit 1
}
set old_cell [string range $text {*}$cell]
set new_cell HB1xp67_ASAP7_75t_R
set text [string replace $text {*}$cell $new_cell]

set output [open $output_path w]
puts -nonewline $output $text
close $output
puts "weak tap: $buffer ($old_cell) swapped for $new_cell on net clk_tap_2_$last"
