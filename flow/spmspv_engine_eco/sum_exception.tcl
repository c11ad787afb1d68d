source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
namespace eval eco {
  variable cells {}
  variable nets {}
  variable changed_nets {}
  variable anchors [dict create]
  variable anchor_groups [dict create]
}

# lookups by name, which fail loudly
proc eco::inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 960 "eco: no instance $name"
  }
  return $inst
}

proc eco::pin_net { inst_name pin } {
  set iterm [[eco::inst $inst_name] findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 961 "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco::port_net { name } {
  set port [[ord::get_db_block] findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 962 "eco: no port $name"
  }
  return [$port getNet]
}

proc eco::centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A signal can be carried by a tree of buffers. The copy whose driver lies
# nearest the new load is taken, so that no existing net gets a long branch.
proc eco::nearest_copy { net x y } {
  set best $net
  set best_distance -1
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    if { $driver == "" } {
      set port [lindex [$current getBTerms] 0]
      set box [$port getBBox]
      set location [list [$box xMin] [$box yMin]]
    } else {
      set location [eco::centre $driver]
    }
    set distance [expr { abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best [list $current $location $distance]
      set best_distance $distance
    }
  }
  return $best
}

proc eco::new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    utl::error FLW 963 "eco: net $name exists"
  }
  $net setSigType SIGNAL
  lappend eco::nets $net
  return $net
}

proc eco::touch { net } {
  if { [lsearch -exact $eco::changed_nets $net] < 0 } {
    lappend eco::changed_nets $net
  }
}

# A new cell starts at its anchor, and the legalizer then moves it to a
# free site nearby. The output pin gets a new net of the given name.
proc eco::cell { master name anchor inputs output {output_pin Y} } {
  set block [ord::get_db_block]
  set lib_cell [[ord::get_db] findMaster $master]
  if { $lib_cell == "NULL" } {
    utl::error FLW 964 "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $lib_cell $name]
  if { $inst == "NULL" } {
    utl::error FLW 965 "eco: instance $name exists"
  }
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      utl::error FLW 966 "eco: $master has no pin $pin"
    }
    $iterm connect $net
    eco::touch $net
  }
  set output_net [eco::new_net ${output}_net]
  [$inst findITerm $output_pin] connect $output_net
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  eco::place_at $inst $anchor
  return $output_net
}

# The strips of the floorplan are fences, so a new cell joins the fence of
# the register that anchors its group.
proc eco::place_at { inst anchor } {
  lassign [dict get $eco::anchors $anchor] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  $inst setPlacementStatus PLACED
  if { [dict exists $eco::anchor_groups $anchor] } {
    [dict get $eco::anchor_groups $anchor] addInst $inst
  }
  lappend eco::cells $inst
}

# a flop's D pin moves from its old logic to a new net
proc eco::reroute_d { flop new_net } {
  set iterm [[eco::inst $flop] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $new_net
  eco::touch $old
  eco::touch $new_net
}

# the driver's input behind an output port's buffer
proc eco::port_source { name } {
  set net [eco::port_net $name]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set input [[$iterm getInst] findITerm A]
      if { $input == "NULL" } {
        return $net
      }
      return [$input getNet]
    }
  }
  utl::error FLW 967 "eco: port $name has no driver"
}

# A new flop takes the clock leaf and scan enable of the flop after which
# it joins the chain, and passes its inverted bit on to that flop's old
# successor.
proc eco::flop { name anchor previous } {
  set block [ord::get_db_block]
  set before [eco::inst $previous]
  set chain_net [[$before findITerm QN] getNet]
  set successor ""
  foreach iterm [$chain_net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      set successor $iterm
    }
  }
  if { $successor == "" } {
    utl::error FLW 968 "eco: $previous ends its chain"
  }
  set lib_cell [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $lib_cell $name]
  if { $inst == "NULL" } {
    utl::error FLW 965 "eco: instance $name exists"
  }
  set output [eco::new_net "[string map {\\ {} \[ _ \] _ . _ \$ _} $name]_qn"]
  foreach {pin net} [list CLK [[$before findITerm CLK] getNet] SE [[$before findITerm SE] getNet] SI $chain_net QN $output] {
    [$inst findITerm $pin] connect $net
    eco::touch $net
  }
  $successor disconnect
  $successor connect $output
  foreach pin {VDD VSS} {
    [$inst findITerm $pin] connect [$block findNet $pin]
  }
  eco::place_at $inst $anchor
  lappend eco::scan_inserts [list $previous $name]
  return $output
}

proc eco::connect_d { flop net } {
  [[eco::inst $flop] findITerm D] connect $net
  eco::touch $net
}

# anchors: the groups sit beside the registers that they extend
proc eco::anchor { group inst_name } {
  set inst [eco::inst $inst_name]
  dict set eco::anchors $group [eco::centre $inst]
  if { [$inst getGroup] != "NULL" } {
    dict set eco::anchor_groups $group [$inst getGroup]
  }
}
set eco::scan_inserts {}
eco::anchor apb {u_apb_regs.cmd_bits\[2\]$_DFFE_PP_}
eco::anchor status {u_apb_regs.apb_prdata\[7\]$_DFFE_PP_}
eco::anchor control {u_core_control.req_seen$_DFF_P_}
eco::anchor merge {u_merge.result_entries\[0\]$_SDFF_PP0_}
lassign [dict get $eco::anchors control] control_x control_y
lassign [dict get $eco::anchors merge] merge_x merge_y
dict set eco::anchors spine [list [expr { ($control_x + $merge_x) / 2 }] [expr { ($control_y + $merge_y) / 2 }]]

# A core register joins the chain after the nearest core flop whose bit
# goes straight to the next flop, with no hold buffer in the hop, and whose
# clock leaf belongs to a free-running branch (the gated leaves are named
# after their gate's net, the free ones after their branch).
proc eco::nearest_core_flop { x y } {
  set best ""
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if { $clock == "NULL" || ![string match *_regs [$clock getName]] } {
      continue
    }
    set successor 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set successor 1
      }
    }
    if { !$successor } {
      continue
    }
    lassign [eco::centre $inst] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  return $best
}

# Where even the nearest copy is driven from afar, a buffer beside its
# driver starts a net of the ECO's own, which repair may buffer further, so
# that no existing net gets a long branch.
proc eco::copy { net group } {
  lassign [dict get $eco::anchors $group] x y
  lassign [eco::nearest_copy $net $x $y] copy location distance
  if { $distance <= 25 * [[ord::get_db_block] getDbUnitsPerMicron] } {
    return $copy
  }
  set name "eco_feed_[string map {\\ {} \[ _ \] _ . _ \$ _} [$copy getName]]_$group"
  dict set eco::anchors $name $location
  utl::info FLW 978 [format "eco: %s is driven %.1f um from group %s, so %s feeds it" [$copy getName] \
    [expr { double($distance) / [[ord::get_db_block] getDbUnitsPerMicron] }] $group $name]
  return [eco::cell BUFx2_ASAP7_75t_R $name $name [list A $copy] $name]
}

proc eco::qn { inst_name } {
  return [eco::pin_net $inst_name QN]
}

global_route -start_incremental
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

# new registers, in their chains
set cmd_bit3 {u_apb_regs.cmd_bits\[3\]$_DFFE_PP_}
set sync_meta {u_apb_regs.u_exception_sync.meta$_DFF_P_}
set sync_q {u_apb_regs.u_exception_sync.q$_DFF_P_}
set sum_exception {u_core_control.sum_exception$_DFFE_PP_}
set exception_near {u_core_control.exception_near$_SDFF_PP0_}
set result_exception {u_merge.result_exception$_SDFF_PP0_}
set cmd_bit3_n [eco::flop $cmd_bit3 apb {u_apb_regs.cmd_bits\[2\]$_DFFE_PP_}]
set sync_meta_n [eco::flop $sync_meta apb $cmd_bit3]
set sync_q_n [eco::flop $sync_q apb $sync_meta]
set sum_exception_n [eco::flop $sum_exception control {u_core_control.req_seen$_DFF_P_}]
lassign [dict get $eco::anchors spine] spine_x spine_y
set spine_neighbour [eco::nearest_core_flop $spine_x $spine_y]
eco::anchor spine $spine_neighbour
set exception_near_n [eco::flop $exception_near spine $spine_neighbour]

lassign [dict get $eco::anchors merge] merge_x merge_y
set merge_neighbour [eco::nearest_core_flop $merge_x $merge_y]
set result_exception_n [eco::flop $result_exception merge $merge_neighbour]
foreach insert $eco::scan_inserts {
  lassign $insert previous name
  set clock [[[eco::inst $name] findITerm CLK] getNet]
  utl::info FLW 976 "eco: $name after $previous, clock [$clock getName]"
}

# apb inputs and state
foreach port {apb_psel apb_penable apb_pwrite} {
  set $port [eco::copy [eco::port_net $port] apb]
}
for { set bit 2 } { $bit < 12 } { incr bit } {
  set address($bit) [eco::copy [eco::port_net "apb_paddr\[$bit\]"] apb]
}
for { set bit 0 } { $bit < 4 } { incr bit } {
  set data($bit) [eco::copy [eco::port_net "apb_pwdata\[$bit\]"] apb]
}
set apb_reset_n [eco::copy [eco::qn {apb_domain_rst_n$_DFF_P_}] apb]
set ready_n [eco::qn {u_apb_regs.ready_reg$_DFF_P_}]
set error_n [eco::qn {u_apb_regs.error_reg$_DFFE_PP_}]

# CTRL write decode
set apb_reset [eco::cell INVx1_ASAP7_75t_R eco_apb_reset apb [list A $apb_reset_n] eco_apb_reset]
set ready [eco::cell INVx1_ASAP7_75t_R eco_ready apb [list A $ready_n] eco_ready]
set high_a [eco::cell OR4x1_ASAP7_75t_R eco_address_high_a apb \
  [list A $address(4) B $address(5) C $address(6) D $address(7)] eco_address_high_a]
set high_b [eco::cell OR4x1_ASAP7_75t_R eco_address_high_b apb \
  [list A $address(8) B $address(9) C $address(10) D $address(11)] eco_address_high_b]
set high_zero [eco::cell NOR2x1_ASAP7_75t_R eco_address_high_zero apb [list A $high_a B $high_b] eco_address_high_zero]
set address2_n [eco::cell INVx1_ASAP7_75t_R eco_address2_n apb [list A $address(2)] eco_address2_n]
set address3_n [eco::cell INVx1_ASAP7_75t_R eco_address3_n apb [list A $address(3)] eco_address3_n]
set ctrl_low [eco::cell NOR2x1_ASAP7_75t_R eco_ctrl_low apb [list A $address2_n B $address(3)] eco_ctrl_low]
set status_low [eco::cell NOR2x1_ASAP7_75t_R eco_status_low status [list A $address(2) B $address3_n] eco_status_low]
set ctrl_word [eco::cell AND2x2_ASAP7_75t_R eco_ctrl_word apb [list A $high_zero B $ctrl_low] eco_ctrl_word]
set status_word [eco::cell AND2x2_ASAP7_75t_R eco_status_word status [list A $high_zero B $status_low] eco_status_word]
set write_access [eco::cell AND5x1_ASAP7_75t_R eco_write_access apb \
  [list A $apb_psel B $apb_penable C $ready D $apb_pwrite E $error_n] eco_write_access]
set ctrl_write [eco::cell AND3x1_ASAP7_75t_R eco_ctrl_write apb \
  [list A $write_access B $ctrl_word C $apb_reset] eco_ctrl_write]

# A write of CLEAR_EXCEPTION alone is a command too: it toggles the request
# and loads zeros into the three old command bits.
set low_zero [eco::cell NOR3x1_ASAP7_75t_R eco_low_bits_zero apb [list A $data(0) B $data(1) C $data(2)] eco_low_bits_zero]
set clear_only [eco::cell AND3x1_ASAP7_75t_R eco_clear_only apb [list A $ctrl_write B $data(3) C $low_zero] eco_clear_only]
set clear_only_n [eco::cell INVx1_ASAP7_75t_R eco_clear_only_n apb [list A $clear_only] eco_clear_only_n]
set cmd_req {u_apb_regs.cmd_req$_DFFE_PP_}
set next [eco::cell XOR2x1_ASAP7_75t_R eco_cmd_req_d apb [list A [eco::pin_net $cmd_req D] B $clear_only] eco_cmd_req_d]
eco::reroute_d $cmd_req $next
for { set bit 0 } { $bit < 3 } { incr bit } {
  set flop "u_apb_regs.cmd_bits\\\[$bit\\\]\$_DFFE_PP_"
  set next [eco::cell AND2x2_ASAP7_75t_R eco_cmd_bits_d$bit apb [list A [eco::pin_net $flop D] B $clear_only_n] eco_cmd_bits_d$bit]
  eco::reroute_d $flop $next
}

# command bit 3
set any_bits [eco::cell OR4x1_ASAP7_75t_R eco_any_bits apb [list A $data(0) B $data(1) C $data(2) D $data(3)] eco_any_bits]
set bit3_load [eco::cell AND2x2_ASAP7_75t_R eco_bit3_load apb [list A $ctrl_write B $any_bits] eco_bit3_load]
set bit3_load_n [eco::cell INVx1_ASAP7_75t_R eco_bit3_load_n apb [list A $bit3_load] eco_bit3_load_n]
set bit3 [eco::cell INVx1_ASAP7_75t_R eco_bit3 apb [list A $cmd_bit3_n] eco_bit3]
set bit3_next [eco::cell AO22x1_ASAP7_75t_R eco_bit3_next apb \
  [list A1 $bit3_load A2 $data(3) B1 $bit3_load_n B2 $bit3] eco_bit3_next]
eco::connect_d $cmd_bit3 [eco::cell AND2x2_ASAP7_75t_R eco_bit3_d apb [list A $bit3_next B $apb_reset] eco_bit3_d]

# STATUS bit 7, sampled in the setup phase as the other bits are
set access_phase_n [eco::cell NAND2x1_ASAP7_75t_R eco_access_phase_n status [list A $apb_penable B $ready] eco_access_phase_n]
set read [eco::cell INVx1_ASAP7_75t_R eco_read status [list A $apb_pwrite] eco_read]
set status_read [eco::cell AND5x1_ASAP7_75t_R eco_status_read status \
  [list A $apb_psel B $access_phase_n C $read D $status_word E $apb_reset] eco_status_read]
set exception_seen [eco::cell INVx1_ASAP7_75t_R eco_exception_seen status [list A $sync_q_n] eco_exception_seen]
set status_bit [eco::cell AND2x2_ASAP7_75t_R eco_status_bit status [list A $status_read B $exception_seen] eco_status_bit]
set prdata7 {u_apb_regs.apb_prdata\[7\]$_DFFE_PP_}
set next [eco::cell OR2x2_ASAP7_75t_R eco_prdata7_d status [list A [eco::pin_net $prdata7 D] B $status_bit] eco_prdata7_d]
eco::reroute_d $prdata7 $next

# synchronizer into pclk
eco::connect_d $sync_meta [eco::cell NOR2x1_ASAP7_75t_R eco_sync_meta_d apb [list A $apb_reset_n B $sum_exception_n] eco_sync_meta_d]
eco::connect_d $sync_q [eco::cell NOR2x1_ASAP7_75t_R eco_sync_q_d apb [list A $apb_reset_n B $sync_meta_n] eco_sync_q_d]

# the sticky bit in the core
set control_reset_n [eco::copy [eco::qn {control_rst_n$_DFF_P_}] control]
set control_reset [eco::cell INVx1_ASAP7_75t_R eco_control_reset control [list A $control_reset_n] eco_control_reset]
set command [eco::cell XOR2x1_ASAP7_75t_R eco_command control \
  [list A [eco::qn {u_core_control.u_req_sync.q$_DFF_P_}] B [eco::qn {u_core_control.req_seen$_DFF_P_}]] eco_command]
set clear_n [eco::cell NAND2x1_ASAP7_75t_R eco_clear_n control [list A $command B $bit3] eco_clear_n]
set held [eco::cell INVx1_ASAP7_75t_R eco_exception_held control [list A $sum_exception_n] eco_exception_held]
set near [eco::cell INVx1_ASAP7_75t_R eco_exception_near control [list A $exception_near_n] eco_exception_near]
set kept [eco::cell AO21x1_ASAP7_75t_R eco_exception_next control [list A1 $held A2 $clear_n B $near] eco_exception_next]
eco::connect_d $sum_exception [eco::cell AND2x2_ASAP7_75t_R eco_exception_d control [list A $kept B $control_reset] eco_exception_d]

# the spine stage
set spine_reset_n [eco::copy [eco::qn {control_rst_n$_DFF_P_}] spine]
eco::connect_d $exception_near [eco::cell NOR2x1_ASAP7_75t_R eco_exception_near_d spine \
  [list A $spine_reset_n B $result_exception_n] eco_exception_near_d]

# the result port: a valid entry with an all-ones exponent, transferred
proc eco::exponent_ones { entry } {
  set low [expr { 64 * $entry + 23 }]
  set bits {}
  for { set bit $low } { $bit < $low + 8 } { incr bit } {
    lappend bits [eco::qn "u_merge.res_data\\\[$bit\\\]\$_DFF_P_"]
  }
  set a [eco::cell OR4x1_ASAP7_75t_R eco_exponent${entry}_a merge \
    [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]] eco_exponent${entry}_a]
  set b [eco::cell OR4x1_ASAP7_75t_R eco_exponent${entry}_b merge \
    [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6] D [lindex $bits 7]] eco_exponent${entry}_b]
  set ones [eco::cell NOR2x1_ASAP7_75t_R eco_exponent${entry}_ones merge [list A $a B $b] eco_exponent${entry}_ones]
  set valid_bit [expr { 64 * $entry + 63 }]
  set valid [eco::cell INVx1_ASAP7_75t_R eco_entry${entry}_valid merge \
    [list A [eco::qn "u_merge.res_data\\\[$valid_bit\\\]\$_DFF_P_"]] eco_entry${entry}_valid]
  return [eco::cell AND2x2_ASAP7_75t_R eco_entry${entry}_exception merge [list A $ones B $valid] eco_entry${entry}_exception]
}
set beat [eco::cell OR2x2_ASAP7_75t_R eco_beat_exception merge \
  [list A [eco::exponent_ones 0] B [eco::exponent_ones 1]] eco_beat_exception]
set merge_reset [eco::cell INVx1_ASAP7_75t_R eco_merge_reset merge \
  [list A [eco::copy [eco::qn {merge_rst_n$_DFF_P_}] merge]] eco_merge_reset]
# res_ready comes through a buffer of its own, so that hold repair can
# delay it without touching the port's other loads
set ready [eco::cell BUFx2_ASAP7_75t_R eco_res_ready merge [list A [eco::copy [eco::port_net res_ready] merge]] eco_res_ready]
eco::connect_d $result_exception [eco::cell AND4x1_ASAP7_75t_R eco_result_exception_d merge \
  [list A $merge_reset B [eco::port_source res_valid] C $ready D $beat] eco_result_exception_d]
utl::info FLW 970 "eco: [llength $eco::cells] cells added, [llength $eco::changed_nets] nets touched"

# The constraints are read again, so that their patterns take in the new
# registers: the synchronizer and command-bit crossings are bounded by name.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_CONSTRAINTS)
set_propagated_clock [all_clocks]

proc eco::report_endpoints { label } {
  foreach name [list $::cmd_bit3 $::sync_meta $::sync_q $::sum_exception $::exception_near $::result_exception \
    {u_apb_regs.cmd_req$_DFFE_PP_} {u_apb_regs.apb_prdata\[7\]$_DFFE_PP_}] {
    foreach corner {WC BC} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -to [get_pins "$name/D"] -path_delay $delay -corner $corner] 0]
        if { $path == "" } {
          puts "eco timing $label: $name $corner $delay unconstrained"
          continue
        }
        puts [format "eco timing %s: %s %s %s slack %.1f from %s" $label $name $corner $delay \
          [get_property $path slack] [get_full_name [get_property $path startpoint]]]
      }
    }
  }
}
estimate_parasitics -placement
eco::report_endpoints "placed"

# Repair sizes and buffers the new cells and nets alone: everything that
# the 1.0 layout holds is marked dont_touch for it.
estimate_parasitics -placement
set new_names [lmap inst $eco::cells { $inst getName }]
set_dont_use $::env(DONT_USE_CELLS)
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
unset_dont_touch [get_nets [lmap net $eco::nets { $net getName }]]
unset_dont_touch [get_cells $new_names]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_remap -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
estimate_parasitics -placement
eco::report_endpoints "repaired"

set added {}
foreach inst [$block getInsts] {
  if { ![dict exists $instances_before [$inst getName]] } {
    lappend added $inst
  }
}

# buffers from the repair join the fence whose region holds them
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region != "NULL" } {
    lappend fences [list $group [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
  }
}
foreach inst $added {
  if { [$inst getGroup] != "NULL" } {
    continue
  }
  lassign [eco::centre $inst] x y
  foreach fence $fences {
    lassign $fence group boxes
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 && [$inst getGroup] == "NULL" } {
        $group addInst $inst
      }
    }
  }
}
foreach inst $added {
  set group [$inst getGroup]
  utl::info FLW 977 "eco: [$inst getName] ([[$inst getMaster] getName]) in [expr { $group == "NULL" ? "no fence" : [$group getName] }]"
}

# Fill and decap cells around each new cell give up their sites. Every
# other cell is held while the legalizer moves the new ones, so that no
# start cell moves.
proc eco::is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
set half_width [expr { 4 * $dbu }]
set half_height [expr { 3 * [[[lindex [$block getRows] 0] getSite] getHeight] }]
set boxes [lmap inst $added {
  lassign [eco::centre $inst] x y
  list [expr { $x - $half_width }] [expr { $y - $half_height }] [expr { $x + $half_width }] [expr { $y + $half_height }]
}]
set fill_removed 0
foreach inst [$block getInsts] {
  if { ![eco::is_fill $inst] } {
    continue
  }
  set cell_box [$inst getBBox]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0 } {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

set held {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM} } {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus FIRM
  }
}
set start [dict create]
foreach inst $added {
  dict set start [$inst getName] [$inst getLocation]
}
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
set moved_most 0
foreach inst $added {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set moved_most [expr { max($moved_most, $moved) }]
  if { $moved > 5 * $dbu } {
    utl::warn FLW 975 [format "eco: %s moved %.2f um to a free site" [$inst getName] [expr { double($moved) / $dbu }]]
  }
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
set fill_added 0
foreach inst [$block getInsts] {
  if { ![dict exists $instances_before [$inst getName]] && [eco::is_fill $inst] } {
    incr fill_added
  }
}
utl::info FLW 971 [format "eco: %d cells and buffers placed, %.2f um at most from their start; %d fill cells removed, %d added" \
  [llength $added] [expr { double($moved_most) / $dbu }] $fill_removed $fill_added]

# Routing: every net whose pins changed loses its wires and is routed again
set reroute {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      eco::touch $net
    }
  }
}
foreach net $eco::changed_nets {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  lappend reroute [$net getName]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 972 "eco: [llength $reroute] nets to route"
set file [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $file [join [lsort $reroute] "\n"]
close $file
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 973 "eco: nets are left unrouted"
}

# the chain list, with each new register after its neighbour
set file [open $::env(ECO_BASE_CHAINS)]
set text [read $file]
close $file
set after [dict create]
foreach insert $eco::scan_inserts {
  lassign $insert previous name
  dict set after $previous $name
}
set chains {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if { [regexp {^chain } $line] } {
    lappend chains [list $line 0]
    continue
  }
  lassign [lindex $chains end] head inserted lines
  lappend lines $line
  set name [string trim $line]
  while { [dict exists $after $name] } {
    set name [dict get $after $name]
    lappend lines "  $name"
    incr inserted
  }
  lset chains end [list $head $inserted $lines]
}
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
  lassign $chain head inserted lines
  regexp {^chain (\d+) length (\d+)} $head -> number length
  set length [expr { $length + $inserted }]
  puts $file "chain $number length $length inverting [expr { $length % 2 }]"
  puts $file [join $lines "\n"]
  if { $inserted > 0 } {
    utl::info FLW 974 "eco: chain $number grows by $inserted to $length"
  }
}
close $file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
