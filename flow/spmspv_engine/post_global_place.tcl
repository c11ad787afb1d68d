# after global placement: the electrical repair of the nets under case
# analysis, then the port buffers into the east strip's fence
source [file join [file dirname [info script]] static_nets.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
