# Leakage recovery on the routed tile. Setup repair leaves SLVT cells on
# paths that end with slack to spare, and at SS an SLVT cell leaks several
# times its LVT twin: the respin's tile had 1,840 SLVT cells and 0.055 mW
# more leakage than release 1.1's. A cell whose worst setup slack is above
# the threshold takes its LVT twin, which has the same footprint and pins,
# so no wire moves. Setup keeps a margin for the gap between this
# extraction and sign-off's, and a swap that breaks it is taken back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_power_recover.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set db [ord::get_db]
set threshold $::env(POWER_RECOVER_SLACK)
set margin $::env(POWER_RECOVER_SETUP_MARGIN)

proc worst_setup { } {
  return [expr { 1e12 * [sta::worst_slack_cmd max] }]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swapped {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] } {
    continue
  }
  incr slvt
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set slack [expr { min($slack, [get_property [sta::db_to_sta_pin $iterm] slack_max]) }]
    }
  }
  set master [$db findMaster $twin]
  if { $slack > $threshold && $master != "NULL" } {
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
}

# swaps on the worst paths are taken back until the margin holds
while { [llength $swapped] > 0 && [worst_setup] < $margin } {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set on_path {}
  foreach point [get_property $path points] {
    lappend on_path [get_full_name [get_property [get_property $point pin] instance]]
  }
  set kept {}
  set undone 0
  foreach entry $swapped {
    lassign $entry inst master
    if { [lsearch -exact $on_path [$inst getName]] >= 0 } {
      $inst swapMaster $master
      incr undone
    } else {
      lappend kept $entry
    }
  }
  set swapped $kept
  if { $undone == 0 } {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "tile power: [llength $swapped] of $slvt SLVT cells take their LVT twin"
if { [worst_setup] < $margin } {
  utl::error FLW 961 "tile power: setup [format %.1f [worst_setup]] ps under the margin of $margin ps"
}
