set mode $::env(SIGNOFF_MODE)

# clock
set clock [expr {$mode eq "shift" ? "clk_scan" : "clk_core"}]
create_clock -name $clock -period [expr {$mode eq "shift" ? 10000 : 1111}] [get_ports clk]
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
set_load 4 [all_outputs]
