include = "signoff/lfnst_x8_eco2.limits.toml"
design = "eco/eco2/design.json"

# Release 2.1 is release 2.0's routed lfnst_x8 with the kernel enables added
# from spare cells. The design file names the patched copy in build/eco2/src.
[vars]
flow = "build/eco2/flow"
start = "build/x8/flow"

[files]
synth = "build/eco2/synth/results/asap7/lfnst_x8/base/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# FROZEN LAYOUT
# Release 2.0's final database is the start. A metal-only change keeps the
# base layers, so every cell keeps its master and place, and the enable
# flops are spare flops that are already sinks of the clock tree.
[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

# ECO BOUNDS
# The edit takes 14 spare cells into use: a NOR2 and a NAND2 for the
# control write, an inverter, two NOR2 and two AOI22 for the enables' next
# state, the two enable flops, a third spare flop as a copy of beat_q[0],
# whose sinks are at the fanout limit, an inverter, the AO22 and the OAI22
# of the kernel select, and one buffer as the repeater of the control
# write. That makes 11 new nets (an output for each gate). It changes the
# pins of 19 start nets: the two target_q outputs, a copy of cfg_write,
# beat_q[0]'s next state and beat_q[1]'s output, two copies of reset,
# inv_second_q, the inverted eligible_s3_q, context_load, the output of the
# flag's NAND, which loses its load, the QN nets of the three flops, and the
# tie nets of the 5 clusters used. Each route attempt may release 3 more
# held nets for pin access, and two attempts are allowed for:
# 11 + 19 + 2 x 3 = 36.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36

# MODES
[[mode]]
name = "func"
sdc = ["flow/lfnst_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lfnst_shift.sdc"]

# MACROS
# The kit's fakeram model ORs each write into the old word, the
# fakeregfile model has the wrong ports and fakeram7_128x64 has none.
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
reason = "the flow swaps every flop for a scan flop, adds the spare flops and stitches eight chains after placement, and the ECO takes its two enable flops from the spare flops already in those chains; the RTL ties scan_out low"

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
# The abstract stays release 2.0's (views/x8/lfnst_x8.lef); the project's
# own check compares it.
[[rebuilt]]
committed = "views/x8_eco2/lfnst_x8_ss.lib"
built = "$flow/views/lfnst_x8_ss.lib"

[[rebuilt]]
committed = "views/x8_eco2/lfnst_x8_ff.lib"
built = "$flow/views/lfnst_x8_ff.lib"

# FAULTS
# The bench must fail when the enable is read at the decision: a control
# packet's write lands after the drain, between the two decisions of the last
# candidate before it.
[[fault]]
name = "enable_at_decision"
patch = "eco/eco2/faults/enable_at_decision.patch"
fails = "bench"

# The bench must fail when the flag takes its enable by final_second, which
# shows the previous pass at context_load (DR-27).
[[fault]]
name = "enable_by_final_second"
patch = "eco/eco2/faults/enable_by_final_second.patch"
fails = "bench"

# The bench must fail when a reset keeps the enables written before it
# (DR-26). The enables power up on in this fault, so only a reset after a
# write shows it.
[[fault]]
name = "enable_reset_lost"
patch = "eco/eco2/faults/enable_reset_lost.patch"
fails = "bench"

# The mask check must fail when a base layer differs from release 2.0's GDS.
[[fault]]
name = "base_layer_changed"
build = "python3 eco/eco2/faults/add_gate_shape.py build/eco2/flow/final.gds"
command = "make eco2-check-masks"
says = "MASKS FAIL: base layers differ"
needs = ["build/eco2/flow/final.gds", "build/x8/flow/final.gds"]

# The abstract check must fail when the LEF differs from release 2.0's.
[[fault]]
name = "abstract_changed"
build = "env VIEWS_DIR=build/eco2/flow/views LFNST_TOP=lfnst_x8 tclsh tests/faults/move_lef_pin.tcl"
command = "make eco2-check-abstract"
says = "ABSTRACT FAIL"
needs = ["build/eco2/flow/views/lfnst_x8.lef"]
