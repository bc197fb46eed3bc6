# EGRESS PORTS
set div4_outside [at_mean_arrival clk_div4]
set_input_delay {*}$div4_outside -max 1600.0 [get_ports out_credit]
set_input_delay {*}$div4_outside -min 0.0 [get_ports out_credit]
set egress_outputs [get_ports {out_valid out_data[*] out_keep[*] out_carried[*] out_late out_frame_end out_phase}]
set_output_delay {*}$div4_outside -max 1600.0 $egress_outputs
set_output_delay {*}$div4_outside -min 0.0 $egress_outputs
