source [file join [file dirname [info script]] outline.tcl]

set plan [engine::derive]
set block [ord::get_db_block]

proc engine::fence { name boxes cells } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  puts "engine strips: $name holds [llength $cells] cells"
}

proc engine::standard_cells { cells } {
  set kept {}
  foreach cell $cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if { $inst != "NULL" && ![[$inst getMaster] isBlock] } {
      lappend kept $cell
    }
  }
  return $kept
}

# west strip: the apb domain with its synchronizers, round the pll keep-out
# The core reset synchronizer stays free, since its output reaches the east
# port registers within one core cycle.
set west_cells [engine::standard_cells [all_registers -clock clk_apb]]
lassign [dict get $plan keepout] keep_x0 keep_y0 keep_x1 keep_y1
set west [dict get $plan west]
set top [dict get $plan core_h]
engine::fence engine_west [list \
  [list 0 0 $west $keep_y0] \
  [list $keep_x1 $keep_y0 $west $keep_y1] \
  [list 0 $keep_y1 $west $top]] $west_cells

# east strip: the first and last registers of the east ports
set east_inputs [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
set east_outputs [get_ports {mat_ready vec_ready res_valid res_data[*]}]
set east_cells [concat [get_fanout -from $east_inputs -endpoints_only -only_cells] \
                       [get_fanin -to $east_outputs -startpoints_only -only_cells]]
set port_cells {}
foreach cell [engine::standard_cells [lsort -unique $east_cells]] {
  if { $cell ni $west_cells } {
    lappend port_cells $cell
  }
}
set core_w [dict get $plan core_w]
engine::fence engine_east \
  [list [list [expr { $core_w - [dict get $plan east] }] [dict get $plan east_y0] $core_w [dict get $plan east_y1]]] $port_cells

# East strip beyond the port band: no cells. It is a pocket between the
# tile and the die edge, so every net from there crossed the band or the
# tile's corridors, and global routing overflowed at its mouth.
set strip_x0 [ord::microns_to_dbu [expr { $core_w - [dict get $plan east] }]]
set strip_x1 [ord::microns_to_dbu $core_w]
# The blockages are soft, since the strip's taps stand under them.
foreach {y0 y1} [list 0 [dict get $plan east_y0] [dict get $plan east_y1] $top] {
  set blockage [odb::dbBlockage_create $block $strip_x0 [ord::microns_to_dbu $y0] $strip_x1 [ord::microns_to_dbu $y1]]
  $blockage setSoft
}
