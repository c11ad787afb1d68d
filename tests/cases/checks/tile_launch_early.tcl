# Drives one input pin of one tile from a new register on the PLL output,
# the root of the core clock tree, so that the pin's data leaves a whole
# tree insertion before the tile's reference register and the tile budget
# check must find the pin under its -min figure at FF. The max side of the
# pin only gains from the earlier launch.
# Arguments: engine netlist, output netlist, tile, input pin.
source [file join [file dirname [info script]] tile_pin_net.tcl]
lassign $argv netlist_path output_path tile pin

set file [open $netlist_path]
set text [read $file]
close $file
if { ![regexp {core_pll\s+\S+\s+\([^;]*?\.clk_out\(([^)]+)\)} $text -> root] } {
  puts stderr "early launch: no clk_out connection of the PLL in $netlist_path"
  exit 1
}
set root [string trim $root]
lassign [tile_instance $text $tile] start end
set early_net early_launch_[net_label $pin]
lassign [reconnect [string range $text $start $end] $pin $early_net] instance net

set register " wire $early_net;\n DFFHQNx1_ASAP7_75t_R early_launch_register (.CLK($root ), .D($net ), .QN($early_net ));\n"
set module_end [string first "endmodule" $text $end]
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 [expr { $start - 1 }]]$instance[string range $text [expr { $end + 1 }] [expr { $module_end - 1 }]]$register[string range $text $module_end end]"
close $output
puts "early launch: $pin of $tile from a register on $root, the PLL output"
