source $env(TIMER_SETTINGS)
read_lef $env(TECH_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
foreach library $env(LIB_FILES) {
  read_liberty $library
}
read_verilog $env(VIEW_NETLIST)
link_design spmspv_engine
read_spef $env(VIEW_SPEF)
read_sdc $env(VIEW_SDC)

set label "spmspv_engine interface func $env(VIEW_CORNER)"
puts "read back $label: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
report_parasitic_annotation

# every streaming port must reach or leave a register of the view
set untimed {}
foreach port [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}] {
  if { [llength [find_timing_paths -from $port -path_delay max]] == 0 } {
    lappend untimed [get_full_name $port]
  }
}
foreach port [get_ports {mat_ready vec_ready res_valid res_data[*]}] {
  if { [llength [find_timing_paths -to $port -path_delay max]] == 0 } {
    lappend untimed [get_full_name $port]
  }
}
if { [llength $untimed] } {
  puts "FAIL read back $label: [llength $untimed] streaming ports without a timed path, [lrange $untimed 0 9]"
  exit 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "PASS read back $label: every streaming port timed"
