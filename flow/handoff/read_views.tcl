read_lef $env(TECH_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_lef $env(VIEW_LEF)

set top $env(VIEW_TOP)
set master [[ord::get_db] findMaster $top]
if { $master == "NULL" } {
  puts "FAIL read back $top: no macro $top in $env(VIEW_LEF)"
  exit 1
}
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supply_pins [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [string match M* $layer] && $layer ni $obstructed } {
    lappend obstructed $layer
  }
}
puts [format "read back %s LEF: %s, %.3f by %.3f um, %d signal pins, supply pins %s, obstructions on %s" \
  $top [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [llength $signal_pins] [lsort $supply_pins] [lsort -dictionary $obstructed]]

# every model against the abstract, pin for pin, each in a corner of its own
set status 0
set models {}
foreach path $env(VIEW_LIBS) {
  lappend models [file rootname [file tail $path]] $path
}
define_corners {*}[dict keys $models]
dict for {library path} $models {
  read_liberty -corner $library $path
}
dict for {library path} $models {
  set lib_pins [lmap pin [get_lib_pins $library/$top/*] { get_name $pin }]
  set missing [lmap pin $signal_pins { expr { $pin in $lib_pins ? [continue] : $pin } }]
  set extra [lmap pin $lib_pins { expr { $pin in $signal_pins ? [continue] : $pin } }]
  set clocks [lmap pin [get_lib_pins $library/$top/*] { expr { [get_property $pin is_clock] ? [get_name $pin] : [continue] } }]
  puts "read back $top Liberty $library: [llength $lib_pins] pins, clock pins [lsort $clocks]"
  if { [llength $missing] } {
    puts "FAIL read back $top Liberty $library: [llength $missing] abstract pins not in the model, [lrange $missing 0 9]"
    set status 1
  }
  if { [llength $extra] } {
    puts "FAIL read back $top Liberty $library: [llength $extra] model pins not in the abstract, [lrange $extra 0 9]"
    set status 1
  }
}
if { $status } {
  exit 1
}
puts "PASS read back $top LEF and Liberty"
