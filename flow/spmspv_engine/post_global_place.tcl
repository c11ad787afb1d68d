# after global placement: facing registers free again, the electrical repair of the nets under case
# analysis, then the port buffers into the east strip's fence
set ::engine_face_step release
source [file join [file dirname [info script]] face_registers.tcl]
source [file join [file dirname [info script]] static_nets.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
