# Damages one pin in each of seven tiles of the engine's synthesized netlist
# and one unit reset register, so that the tile structure check must fail on
# exactly these: an AND gate with the tile's reset ahead of ld_valid of
# u_tile_5, an OR gate behind out_end of u_tile_2 ahead of the merge queue's
# entry registers, the reset gate of stat_busy of u_tile_4 held by the
# merge's reset register in place of the core control's, at the same
# polarity, a register stage on out_valid of u_tile_1, which leaves the
# check's admitted entry stale for that tile, a pclk register on out_valid
# of u_tile_6 beside its queue's loads, a latch ahead of bc_valid of
# u_tile_3, bc_swap of u_tile_7 taken from an APB register, and
# control_rst_n one stage early, its D taken from spine_rst_n's D.
# Arguments: engine netlist, output netlist.
lassign $argv netlist_path output_path

set file [open $netlist_path]
set statements [split [read $file] ";"]
close $file

proc fail { message } {
  puts stderr "tile structure damage: $message"
  exit 1
}

proc tile_statement { tile } {
  global statements
  set index [lsearch -regexp $statements "^\\s*spmspv_tile $tile \\("]
  if { $index < 0 } {
    fail "no instance $tile"
  }
  return $index
}

proc connection { index pin } {
  global statements
  if { ![regexp "\\.$pin\\((\[^()\]+)\\)" [lindex $statements $index] -> net] } {
    fail "no connection of $pin in statement $index"
  }
  return [string trim $net]
}

proc reconnect { index pin net } {
  global statements
  set statement [lindex $statements $index]
  regsub "\\.$pin\\(\[^()\]+\\)" $statement ".$pin\($net \)" statement
  lset statements $index $statement
}

set additions ""

# a gate on the way in
set tile [tile_statement u_tile_5]
set valid [connection $tile ld_valid]
set reset [connection $tile rst_n]
reconnect $tile ld_valid damage_ld_valid
append additions " wire damage_ld_valid;\n AND2x2_ASAP7_75t_R damage_ld_valid_gate (.A($valid ), .B($reset ), .Y(damage_ld_valid));\n"

# a gate on the way out
set tile [tile_statement u_tile_2]
set end [connection $tile out_end]
set credit [connection $tile out_credit]
reconnect $tile out_end damage_out_end
append additions " wire damage_out_end;\n OR2x2_ASAP7_75t_R damage_out_end_gate (.A(damage_out_end), .B($credit ), .Y($end ));\n"

# the wrong unit's reset on a reset gate
set tile [tile_statement u_tile_4]
set busy [connection $tile stat_busy]
set gates {}
foreach index [lsearch -all -regexp $statements {^\s*[A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]+ }] {
  foreach pin {A B} {
    if { [regexp "\\.$pin\\((\[^()\]+)\\)" [lindex $statements $index] -> net] && [string trim $net] eq $busy } {
      lappend gates $index
    }
  }
}
if { [llength $gates] != 1 } {
  fail "[llength $gates] gates on stat_busy of u_tile_4, not 1"
}
set gate [lindex $gates 0]
set merge_reset [lsearch -regexp $statements {^\s*DFF\w+ merge_rst_n\$_DFF_P_ \(}]
if { $merge_reset < 0 } {
  fail "no register merge_rst_n"
}
set merge_reset_net [connection $merge_reset QN]
set other [expr { [connection $gate A] eq $busy ? "B" : "A" }]
reconnect $gate $other damage_merge_rst_n
append additions " wire damage_merge_rst_n;\n INVx1_ASAP7_75t_R damage_merge_rst_n_inverter (.A($merge_reset_net ), .Y(damage_merge_rst_n));\n"

# a register stage on out_valid
set tile [tile_statement u_tile_1]
set valid [connection $tile out_valid]
set clock [connection $tile clk]
reconnect $tile out_valid damage_out_valid
append additions " wire damage_out_valid;\n wire damage_out_valid_n;\n\
 DFFHQNx1_ASAP7_75t_R damage_out_valid_stage (.CLK($clock ), .D(damage_out_valid), .QN(damage_out_valid_n));\n\
 INVx1_ASAP7_75t_R damage_out_valid_inverter (.A(damage_out_valid_n), .Y($valid ));\n"

# a pclk register among the loads of out_valid
set tile [tile_statement u_tile_6]
set valid [connection $tile out_valid]
append additions " wire damage_out_valid_pclk_n;\n\
 DFFHQNx1_ASAP7_75t_R damage_out_valid_pclk (.CLK(pclk), .D($valid ), .QN(damage_out_valid_pclk_n));\n"

# a latch in place of the bc_valid register
set tile [tile_statement u_tile_3]
set valid [connection $tile bc_valid]
set clock [connection $tile clk]
reconnect $tile bc_valid damage_bc_valid
append additions " wire damage_bc_valid;\n\
 DHLx1_ASAP7_75t_R damage_bc_valid_latch (.CLK($clock ), .D($valid ), .Q(damage_bc_valid));\n"

# an APB register on bc_swap
set tile [tile_statement u_tile_7]
set apb_register [lsearch -regexp $statements {^\s*DFF\w+ \\u_apb_regs\.apb_prdata\[0\]\$}]
if { $apb_register < 0 } {
  fail "no register u_apb_regs.apb_prdata\[0\]"
}
reconnect $tile bc_swap [connection $apb_register QN]

# control_rst_n one stage early
set control_reset [lsearch -regexp $statements {^\s*DFF\w+ control_rst_n\$_DFF_P_ \(}]
set spine_reset [lsearch -regexp $statements {^\s*DFF\w+ spine_rst_n\$_DFF_P_ \(}]
if { $control_reset < 0 || $spine_reset < 0 } {
  fail "no register control_rst_n or spine_rst_n"
}
reconnect $control_reset D [connection $spine_reset D]

set text [join $statements ";"]
set module_end [string last "endmodule" $text]
set output [open $output_path w]
puts -nonewline $output "[string range $text 0 [expr { $module_end - 1 }]]$additions[string range $text $module_end end]"
close $output
puts "tile structure damage: u_tile_5/ld_valid, u_tile_2/out_end, u_tile_4/stat_busy, u_tile_1/out_valid,\
 u_tile_6/out_valid, u_tile_3/bc_valid, u_tile_7/bc_swap and control_rst_n"
