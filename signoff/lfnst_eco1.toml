include = "signoff/lfnst_eco1.limits.toml"
design = "eco/eco1/design.json"

# Release 1.1 is release 1.0's routed block with the DC-only rule added by
# the ECO stages in eco/eco1. The design file names the patched copy.
[vars]
flow = "build/eco1/flow"
start = "build/flow"

[files]
synth = "$flow/results/asap7/lfnst/base/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# FROZEN LAYOUT
# Release 1.0's final database is the start. The four flag flops join the
# clock tree's leaf nets, so they are its only new sinks.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["core/cost/eligible_s1_q$_DFFE_PP_", "core/cost/eligible_s2_q$_DFFE_PP_", "core/cost/eligible_s3_q$_DFFE_PP_", "core/cost/eligible_q$_DFFE_PP_"]
reason = "the flags of the DC-only rule are new registers on the ungated clock, as their RTL gives them"

# ECO BOUNDS
# The edit adds 4 flops, 4 inverters for their true outputs, 17 gates for
# the first-block decode, the nonzero test and the gather, 4 each for the
# product, term and context loads and one gate on the compare result: 34.
# It changes the pins of 95 nets: the 35 new ones (34 cell outputs and the
# ungated compare result), the 32 level outputs, 16 sequencer register
# outputs, the compare net, 3 clock leaves, 4 scan enables and the outputs
# of the 4 flops that the new flops follow in their chains.
# The nets whose M1 or M2 wiring crosses one of the 34 new cells are routed
# again too (63 in the placed edit), and each route attempt may release 3
# more for pin access, as the first attempt did: 95 + 63 + 2 x 3 = 164.
[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 164

# MODES
[[mode]]
name = "func"
sdc = ["flow/lfnst_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lfnst_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after placement, and the ECO adds its four flops to four chains; the RTL ties scan_out low"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["res_data[143]"]
reason = "bit 143 of every result beat is reserved and sent as 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "rst_n is asynchronous to clk and enters the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
stages = 2
reason = "scan_en is free in shift mode, so rst_n reaches the reset synchronizer through the scan muxes' functional inputs as in func"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/eco1/lfnst.lef"
built = "$flow/views/lfnst.lef"

[[rebuilt]]
committed = "views/eco1/lfnst_ss.lib"
built = "$flow/views/lfnst_ss.lib"

[[rebuilt]]
committed = "views/eco1/lfnst_ff.lib"
built = "$flow/views/lfnst_ff.lib"

# FAULTS
# The bench must fail when the patch's rule is taken out again.
[[fault]]
name = "rule_removed"
patch = "eco/eco1/faults/rule_removed.patch"
fails = "bench"

# The edit's own check must fail when the compare result is gated with the
# flag of the wrong polarity.
[[fault]]
name = "lower_gate_inverted"
build = "python3 eco/eco1/faults/invert_lower_gate.py build/eco1/flow/edit.v"
command = "make eco1-lower-check"
says = "LOWER FAIL"
needs = ["build/eco1/flow/edit.v", "build/eco1/flow/start.v"]
