source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CANDIDATE STREAM
set_input_delay {*}$outside -max 400 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$outside -max 450 [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# RESULT STREAM
set_input_delay {*}$outside -max 450 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 400 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] res_valid}]

# SCAN
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
