kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 placed cells, as for lfnst_x8

[timing]
max_fanout = 24

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# POWER AND LAYERS
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 2.0, fakeram7_128x64 = 2.0 }

# THROUGHPUT AND LATENCY AT EIGHT LANES, AS FOR LFNST_X8
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

[[goal]]
figure = "bench_candidate_interval_cycles"
max = 192                       # 5.2 M long candidates/s at 1.0 GHz

[[goal]]
figure = "bench_result_latency_cycles"
max = 320                       # three passes of 96 cycles plus 32

# OUTLINE
# lfnst_x8's die, which a metal-only change keeps: 206.172 x 137.430 um.
[[goal]]
figure = "die_area_um2"
max = 28335
