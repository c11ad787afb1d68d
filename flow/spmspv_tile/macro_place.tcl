# Memories are found by master and placed by the data flow of the tile. In
# the tile's own frame the north edge faces the spine and carries the pins.
# The nonzero stores stand at the west and east edges with their pin edges
# turned inward, the pointer stores sit next to them on the spine side, and
# the accumulator banks stand along the south edge around the adders.
# Positions count from the die origin, where the tracks start, and not from
# the core, which begins one row up: a memory moved by that row would have
# its M4 pins between tracks.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMin]]
set die_y [ord::dbu_to_microns [$die yMin]]
set die_width [expr [ord::dbu_to_microns [$die xMax]] - $die_x]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

set site_width 0.054
set row_height 0.27

# The south edge abuts the neighbouring engine's tile, and the memories' M4
# supply pins and obstructions reach their own bottom edge. The memories
# along it stand one M4 pitch above the die, which keeps their pins on track.
set m4 [[ord::get_db_tech] findLayer M4]
set south_y [expr { $die_y + [ord::dbu_to_microns [$m4 getPitch]] }]

# pin edges face a strip of rows; 14 um of rows is the least that gets taps,
# and 2 um of halo on each side come on top
set strip 20.0

proc memories_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# The south memories reach a row below the core, which place_macro refuses,
# so every memory is placed on the database.
proc place_at { name orientation x y } {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

proc snap { value grid } {
  return [expr { floor($value / $grid + 1e-6) * $grid }]
}

# x span of a macro's signal pins from its origin, in an orientation
proc pin_span { master_name orientation } {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] == "SIGNAL" } {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set low [ord::dbu_to_microns [$box xMin]]
      set high [ord::dbu_to_microns [$box xMax]]
      if { $orientation == "MY" } {
        set width [ord::dbu_to_microns [$master getWidth]]
        return [list [expr $width - $high] [expr $width - $low]]
      }
      return [list $low $high]
    }
  }
}

# A register file carries 210 signal pins on one edge, and the router
# closed it only with the macro's origin at 0.162 um on a grid of 0.432 um,
# where sites and the M3, M4 and M5 tracks all repeat: at 0 and 0.324 it left
# 300 violations along the edge. An M5 strap pair of the grid (0.504 um wide,
# every 5.4 um from 0.3 um, as pdn.tcl lays them) within 1 um outside a pin
# edge or 0.3 um inside it takes the pins' access too. A bank is moved along
# that grid, in the given direction or either way, until both hold.
proc bank_place { master_name orientation x direction } {
  lassign [pin_span $master_name $orientation] low high
  set grid 0.432
  set phase 0.162
  set base [expr $phase + $grid * round(($x - $phase) / $grid)]
  set steps [expr { $direction == 0 ? {0 -1 1} : [list 0 $direction] }]
  if { $direction < 0 && $base > $x + 1e-6 } {
    set base [expr $base - $grid]
  } elseif { $direction > 0 && $base < $x - 1e-6 } {
    set base [expr $base + $grid]
  }
  for { set count 0 } { $count < 20 } { incr count } {
    foreach sign $steps {
      set candidate [expr $base + $sign * $count * $grid]
      if { $orientation == "MY" } {
        set outside_low [expr $candidate + $high]
        set outside_high [expr $outside_low + 1.0]
        set inside_low [expr $outside_low - 0.3]
      } else {
        set outside_high [expr $candidate + $low]
        set outside_low [expr $outside_high - 1.0]
        set inside_low $outside_high
      }
      set inside_high [expr $inside_low + 0.3]
      set clear 1
      foreach {band_low band_high} [list $outside_low $outside_high $inside_low $inside_high] {
        set first [expr int(floor(($band_low - 0.3 - 0.504) / 5.4))]
        for { set pair $first } { $pair <= $first + 2 } { incr pair } {
          set strap_low [expr 0.3 + 5.4 * $pair]
          if { $strap_low < $band_high && $strap_low + 0.504 > $band_low } {
            set clear 0
          }
        }
      }
      if { $clear } {
        return [format %.3f $candidate]
      }
    }
  }
  utl::error FLW 912 "macro placement: no place for $master_name near $x"
}

set nonzero_stores [memories_of fakeram_256x128]
set pointer_stores [memories_of fakeram7_256x32]
set banks [memories_of fakeregfile_128x64]
if { [llength $nonzero_stores] != 2 || [llength $pointer_stores] != 2 || [llength $banks] != 4 } {
  utl::error FLW 910 "macro placement: expected 2, 2 and 4 memories, found\
    [llength $nonzero_stores], [llength $pointer_stores] and [llength $banks]"
}
lassign [macro_size fakeram_256x128] nonzero_width nonzero_height
lassign [macro_size fakeram7_256x32] pointer_width pointer_height
lassign [macro_size fakeregfile_128x64] bank_width bank_height

# nonzero stores, flush with the west and east die edges
set west_inner [expr $die_x + $nonzero_width + $strip]
set east_inner [expr $die_x + $die_width - $nonzero_width - $strip]
place_at [lindex $nonzero_stores 0] MY $die_x $south_y
place_at [lindex $nonzero_stores 1] R0 [expr $die_x + $die_width - $nonzero_width] $south_y

# Pointer stores, below the north edge, pins facing the nonzero stores. Their
# M4 pins reach the router only on M4 tracks (0.048 um pitch), which meet
# the rows every 2.16 um, so they stand below the core's top on that grid.
set pointer_y [snap [expr $core_top - $die_y - $pointer_height] 2.16]
set pointer_west [snap [expr $west_inner - $die_x] $site_width]
set pointer_east [snap [expr $east_inner - $pointer_width - $die_x] $site_width]
place_at [lindex $pointer_stores 0] R0 [expr $die_x + $pointer_west] [expr $die_y + $pointer_y]
place_at [lindex $pointer_stores 1] MY [expr $die_x + $pointer_east] [expr $die_y + $pointer_y]

# accumulator banks along the south edge in two facing pairs; the middle pair
# stands back to back at the centre line, each moving away from it
set centre [snap [expr $die_width / 2] $site_width]
set bank_x [list \
  [snap [expr $west_inner - $die_x] $site_width] \
  [snap [expr $centre - $bank_width] $site_width] \
  $centre \
  [snap [expr $east_inner - $bank_width - $die_x] $site_width]]
set bank_orientation {MY R0 MY R0}
set bank_direction {0 -1 1 0}
set bank_x [lmap x $bank_x orientation $bank_orientation direction $bank_direction {
  bank_place fakeregfile_128x64 $orientation $x $direction
}]
foreach bank $banks x $bank_x orientation $bank_orientation {
  place_at $bank $orientation [expr $die_x + $x] $south_y
}

foreach inst [concat $nonzero_stores $pointer_stores $banks] {
  set macro [$block findInst $inst]
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  utl::info FLW 911 [format "macro %s %s at %.3f %.3f to %.3f %.3f" $inst [$macro getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
