# Puts a chain of 40 buffers between the top and two pins of u_tile_2 in
# the engine's netlist, bc_valid on the way in and out_end on the way out,
# so that the tile budget check must find both pins over their budgets.
# Arguments: engine netlist, output netlist.
lassign $argv netlist_path output_path
set stages 40

set file [open $netlist_path]
set text [read $file]
close $file

set start [string first "spmspv_tile u_tile_2 (" $text]
if { $start < 0 } {
  puts stderr "pin detour: no instance u_tile_2 in $netlist_path"
  exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]

set chains ""
foreach {pin direction} {bc_valid input out_end output} {
  if { ![regexp "\\.$pin\\((\[^)\]+)\\)" $instance -> net] } {
    puts stderr "pin detour: u_tile_2 has no $pin connection"
    exit 1
  }
  set net [string trim $net]
  set tile_net detour_${pin}_tile
  regsub "\\.$pin\\(\[^)\]+\\)" $instance ".$pin\($tile_net \)" instance
  set previous [expr { $direction eq "input" ? $net : $tile_net }]
  append chains " wire $tile_net;\n"
  for { set stage 0 } { $stage < $stages } { incr stage } {
    if { $stage == $stages - 1 } {
      set next [expr { $direction eq "input" ? $tile_net : $net }]
    } else {
      set next detour_${pin}_$stage
      append chains " wire $next;\n"
    }
    append chains " BUFx2_ASAP7_75t_R detour_${pin}_buffer_$stage (.A($previous ), .Y($next ));\n"
    set previous $next
  }
}

set module_end [string first "endmodule" $text $end]
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 [expr { $start - 1 }]]$instance[string range $text [expr { $end + 1 }] [expr { $module_end - 1 }]]$chains[string range $text $module_end end]"
close $output
puts "pin detour: bc_valid and out_end of u_tile_2 behind $stages buffers each"
