# spine and scan budgets of the tile's constraints
# An input delay counted from the mean arrival adds that arrival, and an
# output delay takes it off, when both are counted from the ideal edge.
set clock [expr {$::env(SIGNOFF_MODE) eq "shift" ? "clk_scan" : "clk_core"}]
set scan_budget [expr {$::env(SIGNOFF_MODE) eq "shift" ? 5000 : 740}]
set edge $::env(MODEL_OFFSET_$clock)
set inputs [get_ports {rst_n bc_valid bc_swap bc_data[*] ld_valid ld_mem ld_addr[*] ld_data[*] out_credit}]
set outputs [get_ports {bc_credit ld_written out_valid out_end out_row[*] out_sum[*] clear_done buf_sel stat_busy stat_grants[*]}]
set_input_delay -clock $clock -max [expr {740 + $edge}] $inputs
set_input_delay -clock $clock -min [expr {0 + $edge}] $inputs
set_output_delay -clock $clock -max [expr {740 - $edge}] $outputs
set_output_delay -clock $clock -min [expr {-30 - $edge}] $outputs
set_output_delay -clock $clock -max [expr {750 - $edge}] [get_ports out_valid]
set_input_delay -clock $clock -max [expr {$scan_budget + $edge}] [get_ports {scan_in[*]}]
set_input_delay -clock $clock -min [expr {0 + $edge}] [get_ports {scan_in[*]}]
set_output_delay -clock $clock -max [expr {$scan_budget - $edge}] [get_ports {scan_out[*]}]
set_output_delay -clock $clock -min [expr {-30 - $edge}] [get_ports {scan_out[*]}]
