# The engine's port delays count from the mean clock arrival at registers
# that no model holds. The check takes them out and sets its own, so that
# the flat session and the model read the same figures.
set core_clock [expr {$::env(SIGNOFF_MODE) eq "shift" ? "clk_scan" : "clk_core"}]
unset_input_delay -clock $core_clock [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
unset_output_delay -clock $core_clock [get_ports {mat_ready vec_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
unset_input_delay -clock clk_apb [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
unset_output_delay -clock clk_apb [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
