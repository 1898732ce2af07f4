# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode holds the scan enable high, which selects the chain inputs.
set_case_analysis 1 [get_ports scan_en]

source flow/lfnst_environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {cand_data[*] cand_valid res_ready scan_en scan_in[*]}]
set outputs [get_ports {cand_ready res_data[*] res_valid scan_out[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
