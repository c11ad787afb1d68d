# A placed tile damaged on purpose for the floorplan check, which must fail
# on each of these: a nonzero store turned to face the core edge, a pin moved
# to the south edge, a scan flop put back to a plain flop, and an accumulator
# bank moved half an M4 pitch north, which takes its pins off the tracks.
read_db $env(DESIGN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# west nonzero store turned around
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "damage: [$inst getName] turned to R0"
    break
  }
}

# bc_valid on the south edge
set port [$block findBTerm bc_valid]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set width [ord::microns_to_dbu 0.024]
set x [expr [[$block getDieArea] xMin] + [ord::microns_to_dbu 40.0]]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [[$block getDieArea] yMin] \
  [expr $x + $width] [expr [[$block getDieArea] yMin] + [ord::microns_to_dbu 0.384]]
$pin setPlacementStatus PLACED
puts "damage: bc_valid moved to the south edge"

# one scan flop back to a plain flop
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "SDFHx1_ASAP7_75t_R" } {
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin_name {D CLK QN} {
      lappend nets $pin_name [[$inst findITerm $pin_name] getNet]
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
    foreach {pin_name net} $nets {
      if { $net != "NULL" } {
        [$plain findITerm $pin_name] connect $net
      }
    }
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    puts "damage: $name is a plain flop"
    break
  }
}

# first accumulator bank off the M4 tracks
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set shift [expr [[[ord::get_db_tech] findLayer M4] getPitch] / 2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr $y + $shift]
    $inst setPlacementStatus FIRM
    puts "damage: [$inst getName] moved [ord::dbu_to_microns $shift] um north"
    break
  }
}

write_db $env(DAMAGED_ODB)
