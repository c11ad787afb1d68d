foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_db $env(DESIGN_ODB)

# The port delays name a register at the mean clock arrival, which needs the
# built tree and the wires as extracted.
set ::clock_tree_built 1
read_spef $env(DESIGN_SPEF)
read_sdc $env(DESIGN_SDC)
read_spef $env(DESIGN_SPEF)
set_propagated_clock [all_clocks]

write_sdc $env(VIEW_SDC)

# The derates of typical-only views name their library, which is the slow
# corner's here, so they are widened to the cell in every library.
set stream [open $env(VIEW_SDC)]
set text [read $stream]
close $stream
set stream [open $env(VIEW_SDC) w]
set library_name {get_lib_cells \{[^/\}]+/}
puts -nonewline $stream [regsub -all $library_name $text "get_lib_cells \{*/"]
close $stream
