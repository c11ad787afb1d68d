read_lef $env(TECH_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_verilog $env(VIEW_NETLIST)
link_design $env(VIEW_TOP)
read_spef $env(VIEW_SPEF)
read_sdc $env(VIEW_SDC)

set label "$env(VIEW_TOP) $env(VIEW_MODE) $env(VIEW_CORNER)"
puts "read back $label: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
