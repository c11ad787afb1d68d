# The port delays name the register nearest the mean clock arrival, which
# needs the built tree and the wires as extracted. With the slow and fast
# corners both loaded, one register serves both of them.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library $env(LIB_FILES_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $env(DESIGN_ODB)

set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $env(DESIGN_SPEF_$corner)
}
read_sdc $env(DESIGN_SDC)
foreach corner $corners {
  read_spef -corner $corner $env(DESIGN_SPEF_$corner)
}
set_propagated_clock [all_clocks]

write_sdc $env(VIEW_SDC)

# The driving cell and the derates of typical-only views name the slow
# corner's library, so they are widened to the cell in every library.
set stream [open $env(VIEW_SDC)]
set text [read $stream]
close $stream
set library_name {get_lib_cells \{[^/\}]+/}
set text [regsub -all $library_name $text "get_lib_cells \{*/"]
set text [regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell }]
set stream [open $env(VIEW_SDC) w]
puts -nonewline $stream $text
close $stream
