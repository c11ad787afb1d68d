# The budgets put the tile's output pin buffer and its wire to the pin on
# the top's side, and derive them for a BUFx4 or stronger within 10 um of
# the pin.
set reach 10.0
set weakest 4

read_db $env(TILE_ODB)
set block [ord::get_db_block]
set judged 0
set failures {}
set farthest 0.0

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

foreach bterm [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } [$block getBTerms]] {
  set port [$bterm getName]
  if { [$bterm getIoType] ne "OUTPUT" || [string match scan_out* $port] } {
    continue
  }
  incr judged
  set net [$bterm getNet]
  set drivers {}
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      }
    }
  }
  if { [llength $drivers] != 1 } {
    lappend failures "$port: [llength $drivers] drivers"
    continue
  }
  set driver [lindex $drivers 0]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0 } {
    lappend failures "$port: no pin shape"
    continue
  }
  lassign [centre [lindex [[lindex $pins 0] getBoxes] 0]] pin_x pin_y
  lassign [centre [$driver getBBox]] driver_x driver_y
  set distance [expr { (abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double([$block getDbUnitsPerMicron]) }]
  set farthest [expr { max($farthest, $distance) }]
  if { ![regexp {^BUFx(\d+)f?_ASAP7_75t_[RLS]+$} $master -> drive] || $drive < $weakest } {
    lappend failures [format "%s: driven by %s %s, not a BUFx%d or stronger" $port [$inst getName] $master $weakest]
  }
  if { $distance > $reach } {
    lappend failures [format "%s: pin buffer %s %.1f um from the pin, over %.0f um" $port [$inst getName] $distance $reach]
  }
}

puts [format "tile pin buffers: %d outputs judged (scan_out left out), farthest buffer %.1f um" $judged $farthest]
set over {}
foreach line $failures {
  puts "  over: $line"
  lappend over [lindex [split $line :] 0]
}
if { $judged == 0 || [llength $failures] > 0 } {
  puts "FAIL tile pin buffers: [llength [lsort -unique $over]] of $judged outputs"
  exit 1
}
puts "PASS tile pin buffers"
