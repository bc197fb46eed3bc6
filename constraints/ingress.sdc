# INGRESS PORTS
set div2_outside [at_mean_arrival clk_div2]
set_input_delay {*}$div2_outside -max 710.0 [get_ports {in_valid[*] in_data[*]}]
set_input_delay {*}$div2_outside -min 0.0 [get_ports {in_valid[*] in_data[*]}]
set_output_delay {*}$div2_outside -max 710.0 [get_ports {in_ready[*] in_phase}]
set_output_delay {*}$div2_outside -min 0.0 [get_ports {in_ready[*] in_phase}]
