namespace eval engine {
  variable trunk_buffer BUFx16f_ASAP7_75t_L
  # Sign-off's extraction gives every M6 wire the resistance of the least
  # width, and 107 um of it between trunk buffers read 58 to 60 ps of slew
  # at SS (clock-slew-2). At 100 um the trunk takes four steps of 80 um.
  variable trunk_step 100.0
  variable tile_driver BUFx12f_ASAP7_75t_L
  variable branch_buffer BUFx8_ASAP7_75t_L
  # The last delay buffer of a part drives the wire to the part's first tree
  # buffer, up to 74 um, where an x2 reached 76 ps of slew at SS.
  variable delay_buffer BUFx4_ASAP7_75t_L
  variable tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}

source [file join [file dirname [info script]] registers.tcl]

proc engine::drives_port { inst port_name } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach port [[$iterm getNet] getBTerms] {
        if { [$port getName] == $port_name } {
          return 1
        }
      }
    }
  }
  return 0
}

# one clock buffer at x, y (um) fed by in_net; returns the net it drives,
# which is called name, while the buffer is name_buf: a netlist cannot hold
# a cell and a wire of one name
proc engine::clock_buffer { in_net x y name master_name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_buf]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $net
}

# repeaters from x0 to x1 along y, the last one at x1 unless the wire ends
# in a split there
proc engine::clock_wire { in_net x0 x1 y name { last 1 } } {
  variable trunk_buffer
  variable trunk_step
  set steps [expr { max(1, int(ceil(abs($x1 - $x0) / $trunk_step))) }]
  set net $in_net
  for { set step 1 } { $step <= $steps - !$last } { incr step } {
    set x [expr { $x0 + ($x1 - $x0) * $step / double($steps) }]
    set net [engine::clock_buffer $net $x $y ${name}_$step $trunk_buffer]
  }
  return $net
}

# A branch feeds two nets: one for the registers, behind the branch root, and
# one for the clock gates, straight from the tap. Behind a gate come the gate
# and its own tree, about 65 ps more at SS, and with the root as well the
# gated registers arrived after the tiles' mean and pulled the plain ones
# with them. Returns the nets for the tree builder, every net behind a gate
# included, since a net that is not named gets no tree.
proc engine::branch { in_net x y name sinks } {
  variable branch_buffer
  set root [engine::clock_buffer $in_net $x $y $name $branch_buffer]
  set registers {}
  set gates {}
  foreach iterm $sinks {
    if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  set nets {}
  foreach part {regs gates} members [list $registers $gates] {
    if { [llength $members] == 0 } {
      continue
    }
    set source [expr { $part == "gates" ? $in_net : $root }]
    set net [engine::clock_buffer $source $x $y ${name}_$part $branch_buffer]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets $net
    if { $part == "gates" } {
      foreach iterm $members {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
  }
  puts "engine clock: branch $name, [llength $registers] registers and [llength $gates] clock gates"
  return $nets
}
