# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "spmspv_tile.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# clock
if {$mode eq "func"} {
    set clock clk_core
    create_clock -name $clock -period 1111 [get_ports clk]
} else {
    set clock clk_scan
    create_clock -name $clock -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their arcs take 10%.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# test
# test_mode is static from the tester, low in func and high in shift
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
# scan_en is held for the whole mode, so shift times only the chains
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# drivers and loads
# The timing views are written with SDC_NO_DRIVER set, because a driving cell
# on clk would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# spine interface
# Each port but out_valid faces a spine register clocked at the tile's mean
# port-register arrival. The figures follow from the engine's boundary rule:
# the facing register within 300 um of its pin and in its tile's half of the
# die, an x3 driver beside it, and a BUFx4 at most every 50 um, with up to
# 30% detour on M4 to M7. Inputs take the register's clock to output, that
# wire and this tile's wire up to its pin buffer; outputs take this tile's
# pin buffer, the wire, a unit reset gate and the register's setup. Both add
# 35 ps of facing-branch clock offset and 5%.
set edge [at_mean_arrival $clock]
set inputs [get_ports {rst_n bc_valid bc_swap bc_data[*] ld_valid ld_mem ld_addr[*] ld_data[*] out_credit}]
set outputs [get_ports {bc_credit ld_written out_valid out_end out_row[*] out_sum[*] clear_done buf_sel stat_busy stat_grants[*]}]
set input_budget 740
set output_budget 740
set_input_delay {*}$edge -max $input_budget $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max $output_budget $outputs

# The tile holds every output for output_hold after its reference edge, so
# the top's side may be that much faster than the edge. The earliest output
# arc at FF (clear_done) comes 43 ps after the reference register with
# derates. With a minimum figure of 0 ps, the facing registers beside their
# pins took 250 to 350 more hold cells at the engine, over its bound of 1,300.
set output_hold 30
set_output_delay {*}$edge -min [expr {-$output_hold}] $outputs

# out_valid ends at the enables of the merge queue's entry clock gates and
# at its count, not at one register. Its figure takes the same wire over the
# queue's reach of 200 um, two levels of enable logic, the gate's setup and
# its clock up to 112 ps ahead of the tiles' mean arrival, which also covers
# the count's adder.
set out_valid_budget 750
set_output_delay {*}$edge -max $out_valid_budget [get_ports out_valid]

# scan interface
# In shift the chains reach the engine's scan ports, whose tester budget is
# 4 ns, over up to 750 um of repeated wire. In func the ports take the spine
# figures, since the chains' hops from one tile's scan_out to its next
# scan_in are timed there too.
set scan_shift_budget 5000
set_input_delay {*}$edge -max [expr {$mode eq "shift" ? $scan_shift_budget : $input_budget}] [get_ports {scan_in[*]}]
set_input_delay {*}$edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$edge -max [expr {$mode eq "shift" ? $scan_shift_budget : $output_budget}] [get_ports {scan_out[*]}]
set_output_delay {*}$edge -min [expr {-$output_hold}] [get_ports {scan_out[*]}]
