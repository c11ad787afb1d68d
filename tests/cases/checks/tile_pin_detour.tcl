# Puts a chain of buffers between the top and pins of one tile in the
# engine's netlist, after the top's net on the way in and before it on the
# way out, so that the tile budget check must find those pins over their
# -max figures. A pin may be one bit of a bus.
# Arguments: engine netlist, output netlist, tile, buffers, then a pin and
# its direction (input or output) for each pin.
source [file join [file dirname [info script]] tile_pin_net.tcl]
lassign $argv netlist_path output_path tile stages
set pins [lrange $argv 4 end]

set file [open $netlist_path]
set text [read $file]
close $file
lassign [tile_instance $text $tile] start end
set instance [string range $text $start $end]

set chains ""
foreach {pin direction} $pins {
  set tile_net detour_[net_label $pin]_tile
  lassign [reconnect $instance $pin $tile_net] instance net
  set previous [expr { $direction eq "input" ? $net : $tile_net }]
  append chains " wire $tile_net;\n"
  for { set stage 0 } { $stage < $stages } { incr stage } {
    if { $stage == $stages - 1 } {
      set next [expr { $direction eq "input" ? $tile_net : $net }]
    } else {
      set next detour_[net_label $pin]_$stage
      append chains " wire $next;\n"
    }
    append chains " BUFx2_ASAP7_75t_R detour_[net_label $pin]_buffer_$stage (.A($previous ), .Y($next ));\n"
    set previous $next
  }
}

set module_end [string first "endmodule" $text $end]
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 [expr { $start - 1 }]]$instance[string range $text [expr { $end + 1 }] [expr { $module_end - 1 }]]$chains[string range $text $module_end end]"
close $output
puts "pin detour: [join [dict keys $pins] { and }] of $tile behind $stages buffers[expr { [dict size $pins] > 1 ? " each" : "" }]"
