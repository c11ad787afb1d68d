# The port budgets count a BUFx4 or stronger within 10 um of each signal
# output pin, and the placer's port buffering gives the smallest buffer
# wherever its driver lies, up to 81 um away. Each output buffer takes at
# least the BUFx4 of its threshold flavour and moves 1 um inside the core
# from its pin. Once legal it stays fixed, and buffer and pin net are kept
# from repair, which would size the buffer down again or put a hold buffer
# between it and the pin. The scan outputs keep the buffers of the scan
# stitch, and the input buffers stay as the placer made them.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set sized 0
set buffers {}
foreach port [$block getBTerms] {
  if { [$port getIoType] != "OUTPUT" || [string match scan_out* [$port getName]] } {
    continue
  }
  set net [$port getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver [$pin getInst]
    }
  }
  if { $driver == "" || ![regexp {^BUFx([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> size flavour] } {
    utl::error FLW 950 "port buffers: no buffer drives [$port getName]"
  }
  if { $size < 4 } {
    $driver swapMaster [$db findMaster BUFx4_$flavour]
    incr sized
  }

  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set master [$driver getMaster]
  $driver setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
  lappend buffers $driver
}

detailed_placement
foreach buffer $buffers {
  $buffer setPlacementStatus FIRM
}
utl::info FLW 951 "port buffers: [llength $buffers] output buffers placed at their pins, $sized of them sized to BUFx4"
