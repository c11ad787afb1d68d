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
