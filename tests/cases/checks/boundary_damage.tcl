# Damages the engine's layout at two boundary nets: the facing register of
# u_tile_0's ld_valid moved 200 um west, and the wire of the first chain net
# of u_tile_3's out_end given a 100 um spur on M7. The boundary rule check
# must fail on exactly these two.
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(DESIGN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# back from the tile pin through the chain to the register
set inst [driver_of [[[$block findInst u_tile_0] findITerm ld_valid] getNet]]
while { $inst != "NULL" && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
  set next "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set next [driver_of [$iterm getNet]]
      break
    }
  }
  set inst $next
}
if { $inst == "NULL" } {
  puts "no register behind u_tile_0/ld_valid"
  exit 1
}
lassign [$inst getLocation] x y
$inst setLocation [expr { $x - [ord::microns_to_dbu 200.0] }] $y
puts "moved [$inst getName] 200 um west"

set net [[[$block findInst u_tile_3] findITerm out_end] getNet]
set wire [$net getWire]
if { $wire == "NULL" } {
  puts "u_tile_3/out_end has no wire"
  exit 1
}
set box [$net getTermBBox]
set encoder [odb::new_dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [$box xMin] [expr { [$box yMin] + [ord::microns_to_dbu 100.0] }]
$encoder end
puts "gave [$net getName] a 100 um spur"

write_def $env(DAMAGED_DEF)
