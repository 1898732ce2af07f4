# CLOCK
# The timing views carry the block's own arcs. Drivers, loads, uncertainty
# and derates are the top's.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
