# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable is left free, so that the flow times the gated registers and
# repairs hold on the shift paths as well as on the functional ones.

source flow/lfnst_environment.sdc
source flow/lfnst_ports_func.sdc

# SCAN ENABLE
# scan_en changes only while the clock is stopped between shift and capture,
# so its paths to the scan flops and clock gates get the ten cycles of a shift
# period for setup, with hold kept at the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
