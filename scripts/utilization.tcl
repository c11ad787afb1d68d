set slvt_limit 0.25
set utilization_target 0.54
set utilization_band 0.005
set failures 0

proc verdict { failed text } {
  upvar #0 failures failures
  if { $failed } {
    incr failures
    puts "FAIL $text"
  } else {
    puts "PASS $text"
  }
}

# Tap, fill and decap cells hold no logic and are left out of the count.
proc threshold_counts { path } {
  set file [open $path]
  set counts [dict create R 0 L 0 SL 0]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s} $line -> cell flavour] &&
         ![regexp {^(TAPCELL|FILLER|DECAP)} $cell] } {
      dict incr counts $flavour
    }
  }
  close $file
  return $counts
}

foreach {level path} [list tile $env(TILE_NETLIST) engine $env(ENGINE_NETLIST)] {
  set counts [threshold_counts $path]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if { $total == 0 } {
    verdict 1 "slvt $level: no standard cell found in $path"
    continue
  }
  set share [expr double([dict get $counts SL]) / $total]
  verdict [expr { $share > $slvt_limit }] [format "slvt %s: %.1f%% of %d cells (limit %.0f%%), RVT %d, LVT %d, SLVT %d" \
    $level [expr 100 * $share] $total [expr 100 * $slvt_limit] [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
}

# tile utilization
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
  read_lef $env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $env(TILE_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]]
  if { [$master isBlock] } {
    set macro_area [expr $macro_area + $area]
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr $cell_area + $area]
  }
}
if { $core_area <= 0 } {
  verdict 1 "utilization tile: no core area in $env(TILE_FLOORPLAN_DEF)"
} else {
  set utilization [expr ($cell_area + $macro_area) / $core_area]
  verdict [expr { abs($utilization - $utilization_target) > $utilization_band }] \
    [format "utilization tile: %.2f%% at the floorplan (target %.0f%% within %.1f points), cells %.0f um2, macros %.0f um2, core %.1f by %.1f um" \
      [expr 100 * $utilization] [expr 100 * $utilization_target] [expr 100 * $utilization_band] \
      $cell_area $macro_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
}

if { $failures > 0 } {
  puts "utilization check: $failures failed"
  exit 1
}
puts "utilization check: all passed"
