# Damages two output pin buffers of a routed tile, so that the pin buffer
# check must fail on exactly these: the buffer of out_row[4] swapped to a
# BUFx2, and the buffer of stat_grants[1] moved 30 um from its pin.
read_db $env(TILE_ODB)
set block [ord::get_db_block]

proc pin_buffer { port } {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  puts stderr "pin buffer damage: no driver of $port"
  exit 1
}

# the tile's flow marks its pin buffers dont_touch and fixed, which blocks both edits
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped [pin_buffer {out_row[4]}]
$swapped setDoNotTouch 0
$swapped swapMaster $weak

set moved [pin_buffer {stat_grants[1]}]
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation $x [expr { $y - 30 * [$block getDbUnitsPerMicron] }]

write_db $env(DAMAGED_ODB)
