# apb and scan
# An input delay counted from the mean arrival adds that arrival, and an
# output delay takes it off, when both are counted from the ideal edge.
set core_clock [expr {$::env(SIGNOFF_MODE) eq "shift" ? "clk_scan" : "clk_core"}]
set apb_edge $::env(MODEL_OFFSET_clk_apb)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock clk_apb -max [expr {5000 + $apb_edge}] $apb_inputs
set_input_delay -clock clk_apb -min [expr {0 + $apb_edge}] $apb_inputs
set_output_delay -clock clk_apb -max [expr {5000 - $apb_edge}] $apb_outputs
set_output_delay -clock clk_apb -min [expr {0 - $apb_edge}] $apb_outputs
set_input_delay -clock clk_apb -max [expr {4000 + $apb_edge}] [get_ports {scan_in[8]}]
set_input_delay -clock clk_apb -min [expr {0 + $apb_edge}] [get_ports {scan_in[8]}]
set_output_delay -clock clk_apb -max [expr {4000 - $apb_edge}] [get_ports {scan_out[8]}]
set_output_delay -clock clk_apb -min [expr {0 - $apb_edge}] [get_ports {scan_out[8]}]
if {[llength [get_clocks -quiet $core_clock]] && [info exists ::env(MODEL_OFFSET_$core_clock)]} {
    set core_edge $::env(MODEL_OFFSET_$core_clock)
    set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
    set_input_delay -clock $core_clock -max [expr {4000 + $core_edge}] $core_scan_inputs
    set_input_delay -clock $core_clock -min [expr {0 + $core_edge}] $core_scan_inputs
    set_output_delay -clock $core_clock -max [expr {4000 - $core_edge}] $core_scan_outputs
    set_output_delay -clock $core_clock -min [expr {0 - $core_edge}] $core_scan_outputs
}

# streaming ports, wherever the forwarded clock is defined
if {[llength [get_clocks -quiet clk_core_out]]} {
    source flow/handoff/engine_streaming_ports.sdc
}
