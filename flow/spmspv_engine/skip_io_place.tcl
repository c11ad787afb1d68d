# after the first global placement: facing registers to their tile pins,
# then the scan chains by location
set ::engine_face_step hold
source [file join [file dirname [info script]] face_registers.tcl]
source [file join [file dirname [info script]] stitch.tcl]
