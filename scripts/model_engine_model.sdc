set mode $::env(SIGNOFF_MODE)

# clocks
create_clock -name clk_apb -period 10000 [get_ports pclk]
if {$mode eq "func"} {
    create_clock -name clk_ref -period 10000 [get_ports ref_clk]
} else {
    create_clock -name clk_scan -period 10000 [get_ports ref_clk]
    create_generated_clock -name clk_core_out -source [get_ports ref_clk] -master_clock clk_scan -divide_by 1 [get_ports clk_core_out]
}
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
# The model writer leaves the derates out of its clock-to-output and
# combinational arcs and keeps them in its setup and hold arcs, so the model
# cell takes the 5% as a cell delay derate like any other cell, and no check
# derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# loads
set_load 10 [all_outputs]

# exceptions as in the engine's constraints
if {$mode eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 7000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
