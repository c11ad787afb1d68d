# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "spmspv_engine.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_apb -period 10000 [get_ports pclk]
if {$mode eq "func"} {
    create_clock -name clk_ref -period 10000 [get_ports ref_clk]
    # The core clock starts at the PLL output pin. The bypass arc is off in
    # func, because test_mode holds the PLL's bypass pin low.
    set core_clock clk_core
    create_clock -name $core_clock -period 1111 [get_pins u_pll/clk_out]
} else {
    # In shift the PLL passes ref_clk through its bypass arc to the core tree.
    set core_clock clk_scan
    create_clock -name $core_clock -period 10000 [get_ports ref_clk]
}
# clk_core_out is forwarded from the port registers' branch of the core tree
create_generated_clock -name clk_core_out -source [get_pins u_pll/clk_out] -master_clock $core_clock -divide_by 1 [get_ports clk_core_out]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The PLL's views are written from the clocking team's figures and are not
# characterized, so its bypass arc takes the 10% of a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */core_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */core_pll]

# test
# test_mode is static from the tester, low in func and high in shift
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
# scan_en is held for the whole mode, so shift times only the chains
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# drivers and loads
# The timing views are written with SDC_NO_DRIVER set, because a driving cell
# on a clock port would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# data ports
set core_edge [at_mean_arrival $core_clock]
set_input_delay {*}$core_edge -max 555 [get_ports {mat_valid mat_data[*]}]
set_output_delay {*}$core_edge -max 555 [get_ports mat_ready]
set_input_delay {*}$core_edge -max 445 [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$core_edge -max 445 [get_ports vec_ready]
set_output_delay {*}$core_edge -max 500 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_edge -max 500 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
# The layout flow repairs hold at estimated parasitics before routing, so it
# alone adds a hold margin on every east input for the error of its estimate
# (FLOW_ESTIMATE_HOLD_MARGIN, ps), derived in its settings.
if {[info exists ::env(FLOW_ESTIMATE_HOLD_MARGIN)]} {
    set_input_delay {*}$core_edge -min [expr {-$::env(FLOW_ESTIMATE_HOLD_MARGIN)}] \
        [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
}
# Likewise the flow alone gives res_ready, which enables the whole result
# skid entry, a setup margin (FLOW_PORT_SETUP_MARGIN, ps): sign-off once
# missed setup from it by 6.2 ps after the flow's estimate met it.
if {[info exists ::env(FLOW_PORT_SETUP_MARGIN)]} {
    set_input_delay {*}$core_edge -max [expr {500 + $::env(FLOW_PORT_SETUP_MARGIN)}] [get_ports res_ready]
}
set_output_delay {*}$core_edge -min 0 [get_ports {mat_ready vec_ready res_valid res_data[*]}]

# apb
set apb_edge [at_mean_arrival clk_apb]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan ports
# The tester takes 4 ns of the 10 ns shift cycle each way, which leaves the
# die about 6 ns for up to 750 um of repeated wire from the west edge to the
# farthest tile. Chains 0 to 7 shift on the core tree, chain 8 on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[8]}]
if {$mode eq "func"} {
    # The tester neither drives nor samples the chains outside shift, and
    # with scan_en low no register captures scan_in.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# resets
# rst_n asserts the core reset at once through the synchronizer's clear and
# the clears of the port gates on mat_ready, vec_ready and res_valid, and its
# release is resynchronized. The 2.5 ns bound ends at those clears, which
# stand beside their pins, and leaves the pins' own output delay.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn clears the APB reset synchronizer and gates apb_pready, whose
# output delay of 5 ns is inside the 7 ns bound.
set_max_delay 7000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
# The divider hold asserts the core reset asynchronously from pclk, and the
# core's reset synchronizer releases it.
set_max_delay 1111 -ignore_clock_latency -from [get_cells {*u_pll_control.hold*}] -to [get_clocks $core_clock]
set_false_path -hold -from [get_cells {*u_pll_control.hold*}] -to [get_clocks $core_clock]

# pll
# Lock is asynchronous and goes to the pclk synchronizer and the core reset
# request, and through the core reset synchronizer's clear to the clears of
# the port gates on mat_ready, vec_ready and res_valid, as the divider hold
# does. One core period keeps its wires short.
set_max_delay 1111 -ignore_clock_latency -from [get_pins u_pll/lock]
# The divider only changes while the core is held in reset and the PLL then
# relocks, so its six bits need only arrive within one pclk period.
set_max_delay 10000 -ignore_clock_latency -to [get_pins {u_pll/fb_div[*]}]
set_false_path -hold -to [get_pins {u_pll/fb_div[*]}]

# apb to core
# The command request toggles into a two-flop synchronizer in the core.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_cells {*u_req_sync.meta*}]
set_false_path -hold -from [get_clocks clk_apb] -to [get_cells {*u_req_sync.meta*}]
# The command bits are held from the request toggle to the acknowledge and are
# read two core cycles after the request, so one core period bounds their skew.
set_max_delay 1111 -ignore_clock_latency -from [get_cells {*u_apb_regs.cmd_bits*}] -to [get_clocks $core_clock]
set_false_path -hold -from [get_cells {*u_apb_regs.cmd_bits*}] -to [get_clocks $core_clock]

# core to apb
# The acknowledge and the status bits enter two-flop synchronizers. The
# acknowledge leaves two core cycles after the state it reports, and the swap
# status falls two core cycles after the active buffer changes, so one core
# period keeps each pair in order.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_cells {*u_apb_regs.u_*_sync.meta*}]
set_false_path -hold -from [get_clocks $core_clock] -to [get_cells {*u_apb_regs.u_*_sync.meta*}]
# The snapshot copies are written two core cycles before the acknowledge
# leaves and then held, so they settle in that time. A core reset rewrites
# them to zero at no set phase of pclk, so a read that meets its assertion
# returns an unpredictable value.
set_max_delay 2222 -ignore_clock_latency -from [get_cells {*u_core_control.counter_copy*}] -to [get_clocks clk_apb]
set_false_path -hold -from [get_cells {*u_core_control.counter_copy*}] -to [get_clocks clk_apb]
