# after global placement: the electrical repair of the nets under case
# analysis, the port buffers into the east strip's fence, then the tile
# boundary rule
source [file join [file dirname [info script]] static_nets.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] boundary_rule.tcl]
