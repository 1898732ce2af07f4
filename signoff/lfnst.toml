include = "signoff/lfnst.limits.toml"
design = "design.json"

# The build folder of the layout under judgement (-D flow=build/be for a trial).
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/lfnst/base/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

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
reason = "the flow swaps every flop for a scan flop and stitches eight chains after placement; the RTL ties scan_out low"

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


# FAULTS
# The floorplan check must catch a kernel store whose pins face away from
# the channel.
[[fault]]
name = "kernel_macro_turned"
build = "openroad -no_init -exit tests/faults/turn_kernel_macro.tcl"
command = "make check-floorplan"
says = "not MY"
needs = ["build/flow/detail.odb"]

# The four-state run must see res_valid left over when the formatter's
# holding register loses its reset.
[[fault]]
name = "formatter_lost_reset"
patch = "tests/xprop/formatter_lost_reset.patch"
command = "make xprop"
says = "XPROP FAIL"

# The scan shift simulation must see a chain cut by one flop whose scan
# enable is tied low.
[[fault]]
name = "scan_enable_cut"
build = "openroad -no_init -exit tests/scan/cut_scan_enable.tcl"
command = "make scan-sim"
says = "SCAN FAIL"
needs = ["build/flow/detail.odb", "build/flow/scan_chains.txt"]

# The bench's kernel-store slot assertion must fire when the inverse pass
# reads on even cycles.
[[fault]]
name = "even_inverse_delay"
patch = "tests/faults/even_inverse_delay.patch"
fails = "bench"
