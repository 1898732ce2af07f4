# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode and capture run with the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source flow/lfnst_environment.sdc
source flow/lfnst_ports_func.sdc
