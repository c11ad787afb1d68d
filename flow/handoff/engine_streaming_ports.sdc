# The streaming budgets count from the clk_core_out pin, as the fabric sees
# them. The fabric takes the 55.6 ps window of that pin around the mean
# arrival at the port registers off every budget, so the maximum delays are
# the specification's figures less the window and the minimum delays are the
# window itself, on inputs and outputs alike.
set streaming_inputs [get_ports {mat_valid mat_data[*] vec_valid vec_data[*] res_ready}]
set streaming_outputs [get_ports {mat_ready vec_ready res_valid res_data[*]}]
set_input_delay -clock clk_core_out -max 499.4 [get_ports {mat_valid mat_data[*]}]
set_output_delay -clock clk_core_out -max 499.4 [get_ports mat_ready]
set_input_delay -clock clk_core_out -max 389.4 [get_ports {vec_valid vec_data[*]}]
set_output_delay -clock clk_core_out -max 389.4 [get_ports vec_ready]
set_output_delay -clock clk_core_out -max 444.4 [get_ports {res_valid res_data[*]}]
set_input_delay -clock clk_core_out -max 444.4 [get_ports res_ready]
set_input_delay -clock clk_core_out -min 55.6 $streaming_inputs
set_output_delay -clock clk_core_out -min 55.6 $streaming_outputs
