# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable is left free, so that the flow times the gated registers and
# repairs hold on the shift paths as well as on the functional ones. Its own
# paths are timed at the functional period with no exception, which is
# stricter than any shift protocol needs.

source flow/lfnst_environment.sdc
source flow/lfnst_ports_func.sdc
