# clocks
# clk_core starts at the PLL output pin, as in the engine. The view holds the
# clock path from there to every streaming register and to clk_core_out.
create_clock -name clk_core -period 1111 [get_pins u_pll/clk_out]
create_generated_clock -name clk_core_out -source [get_pins u_pll/clk_out] -master_clock clk_core -divide_by 1 [get_ports clk_core_out]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The PLL's views are not characterized, so its cell takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */core_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */core_pll]

# loads
set_load 10 [get_ports {mat_ready vec_ready res_valid res_data[*] clk_core_out}]
