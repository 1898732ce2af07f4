include = "signoff/lfnst_x8.limits.toml"
design = "x8/design.json"

# The eight-lane derivative: release 1.1's function at LANES = 8, built by
# make x8-... from the patched copy in build/x8/src.
[vars]
flow = "build/x8/flow"

[files]
synth = "$flow/results/asap7/lfnst_x8/base/1_2_yosys.v"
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
reason = "the flow swaps every flop for a scan flop, adds the spare flops and stitches eight chains after placement; the RTL ties scan_out low"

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
committed = "views/x8/lfnst_x8.lef"
built = "$flow/views/lfnst_x8.lef"

[[rebuilt]]
committed = "views/x8/lfnst_x8_ss.lib"
built = "$flow/views/lfnst_x8_ss.lib"

[[rebuilt]]
committed = "views/x8/lfnst_x8_ff.lib"
built = "$flow/views/lfnst_x8_ff.lib"

# FAULTS
# The floorplan check must catch a spare cluster taken out of the grid.
[[fault]]
name = "spare_cluster_removed"
build = "openroad -no_init -exit x8/faults/remove_spare_cluster.tcl"
command = "make x8-check-floorplan"
says = "spare clusters, not the"
needs = ["build/x8/flow/detail.odb"]

# The floorplan check must catch a kernel store whose pins face away from
# the channel.
[[fault]]
name = "kernel_macro_turned"
build = "env CHECKED_ODB=build/x8/flow/detail.odb openroad -no_init -exit tests/faults/turn_kernel_macro.tcl"
command = "make x8-check-floorplan"
says = "not MY"
needs = ["build/x8/flow/detail.odb"]

# The Vt mix check must catch LVT cells swapped to SLVT until SLVT is 40%
# of the logic cells.
[[fault]]
name = "slvt_over_limit"
build = "env ROUTED_DIR=build/x8/flow openroad -no_init -exit tests/faults/swap_to_slvt.tcl"
command = "make x8-check-vt-mix"
says = "over the specification's 35%"
needs = ["build/x8/flow/final.odb"]

# The stage-balance check must catch a compare-stage bit whose D input comes
# through a chain of 40 buffers (DR-23: register paths stay core/...).
[[fault]]
name = "cost_stage_stretched"
build = "env ROUTED_DIR=build/x8/flow openroad -no_init -exit tests/faults/stretch_stage.tcl"
command = "make x8-check-stage-balance"
says = "is outside 600 to 1000 ps"
needs = ["build/x8/flow/final.odb", "build/x8/flow/final.spef"]

# The clone check must catch a stage register loaded with 30 more buffers
# (DR-23).
[[fault]]
name = "register_overloaded"
build = "env ROUTED_DIR=build/x8/flow openroad -no_init -exit tests/faults/load_register.tcl"
command = "make x8-check-clones"
says = "sinks, over the specification's 24"
needs = ["build/x8/flow/final.odb"]

# The clone check must catch a clone copy cut out of its scan chain.
[[fault]]
name = "clone_unchained"
build = "env ROUTED_DIR=build/x8/flow openroad -no_init -exit tests/faults/unchain_clone.tcl"
command = "make x8-check-clones"
says = "is in no scan chain"
needs = ["build/x8/flow/final.odb"]

# The port-clock check must catch a port register whose clock runs through
# 16 more buffers.
[[fault]]
name = "port_clock_delayed"
build = "env ROUTED_DIR=build/x8/flow openroad -no_init -exit tests/faults/delay_port_clock.tcl"
command = "make x8-check-port-clocks"
says = "of insertion delay SS late, over 400 ps"
needs = ["build/x8/flow/final.odb", "build/x8/flow/final.spef"]

# The routed floorplan check must catch a signal wire that climbs above M7.
[[fault]]
name = "signal_wire_above_m7"
build = "env ROUTED_ODB=build/x8/flow/final.odb openroad -no_init -exit tests/faults/raise_signal_wire.tcl"
command = "make x8-check-routed-floorplan"
says = "outside M1 to M7"
needs = ["build/x8/flow/final.odb"]

# The views check must catch a LEF pin that has moved along its edge.
[[fault]]
name = "lef_pin_moved"
build = "env VIEWS_DIR=build/x8/flow/views LFNST_TOP=lfnst_x8 tclsh tests/faults/move_lef_pin.tcl"
command = "make x8-check-views"
says = "differs from the routed database"
needs = ["build/x8/flow/final.odb", "build/x8/flow/final.spef", "build/x8/flow/final.def", "build/x8/flow/final.gds", "build/x8/flow/views/lfnst_x8.v"]

# The scan shift simulation must see a chain cut by one flop whose scan
# enable is tied low.
[[fault]]
name = "scan_enable_cut"
build = "env SCAN_ODB=build/x8/flow/detail.odb openroad -no_init -exit tests/scan/cut_scan_enable.tcl"
command = "make x8-scan-sim"
says = "SCAN FAIL"
needs = ["build/x8/flow/detail.odb", "build/x8/flow/scan_chains.txt"]

# The scan shift simulation must stop at the first change of scan_en in a
# cycle shorter than the shift period.
[[fault]]
name = "scan_enable_fast_cycle"
patch = "x8/faults/enable_fast_cycle.patch"
command = "make x8-scan-sim"
says = "SCAN FAIL: scan_en protocol"
needs = ["build/x8/flow/detail.odb", "build/x8/flow/scan_chains.txt"]

# The bench's kernel-store slot assertion must fire at P = 2 when the
# inverse pass reads on even cycles.
[[fault]]
name = "even_inverse_delay"
patch = "x8/faults/even_inverse_delay.patch"
fails = "bench"

# The bench's held-beat check, at 384 cycles for eight lanes, must fire when
# a configuration packet also waits for the result slots.
[[fault]]
name = "config_wait_on_results"
patch = "x8/faults/config_wait_on_results.patch"
fails = "bench"

# The bench must fail when the compare bound changes in the cycle of its use.
[[fault]]
name = "compare_bound_late"
patch = "x8/faults/compare_bound_late.patch"
fails = "bench"

# The bench's latency check must fail above 320 cycles when last beats are
# taken 14 cycles before their pass can start.
[[fault]]
name = "promise_early"
patch = "x8/faults/promise_early.patch"
fails = "bench"

# The workload run must fail an interval above 192 cycles when each pass
# start loses two cycles.
[[fault]]
name = "start_bubble"
patch = "x8/faults/start_bubble.patch"
fails = "bench"

# The short-candidate test must fail a short candidate whose last beat is
# taken behind a long one while the long one's inverse pass still has too far
# to run, so that its passes start 65 cycles late.
[[fault]]
name = "short_promise_late"
patch = "x8/faults/short_promise_late.patch"
command = "make x8-short-test"
says = "SHORT TEST FAIL"

# The four-state run must see res_valid of lfnst_x8 unknown when the
# formatter's holding register loses its reset.
[[fault]]
name = "formatter_lost_reset"
patch = "x8/faults/formatter_lost_reset.patch"
command = "make x8-xprop"
says = "XPROP FAIL"

# The carry-row proof at eight lanes must fail when a forward bank stores
# its whole carry row and feeds it back.
[[fault]]
name = "carry_row_stored"
patch = "x8/faults/carry_row_stored.patch"
command = "make x8-carry-proof"
says = "CARRY FAIL"
