{
  "top": "lfnst_x8",
  "files": [
    "build/x8/src/rtl/lfnst.v",
    "build/x8/src/rtl/lfnst_reset_sync.v",
    "build/x8/src/rtl/lfnst_clock_gate.v",
    "build/x8/src/rtl/lfnst_parser.v",
    "build/x8/src/rtl/lfnst_coef_buffer.v",
    "build/x8/src/rtl/lfnst_core.v",
    "build/x8/src/rtl/lfnst_sequencer.v",
    "build/x8/src/rtl/lfnst_kernel_store.v",
    "build/x8/src/rtl/lfnst_fwd_array.v",
    "build/x8/src/rtl/lfnst_fwd_lane.v",
    "build/x8/src/rtl/lfnst_select_register.v",
    "build/x8/src/rtl/lfnst_copy_register.v",
    "build/x8/src/rtl/lfnst_quant.v",
    "build/x8/src/rtl/lfnst_inv_array.v",
    "build/x8/src/rtl/lfnst_dist.v",
    "build/x8/src/rtl/lfnst_cost.v",
    "build/x8/src/rtl/lfnst_result_buffer.v",
    "build/x8/src/rtl/lfnst_formatter.v",
    "build/x8/src/rtl/lfnst_booth.v",
    "build/x8/src/rtl/lfnst_csa_tree.v",
    "build/x8/src/rtl/lfnst_rate_table.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lfnst_tb",
    "files": [
      "build/x8/src/tb/lfnst_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/x8/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+cases=build/x8/src/tests/cases +test=workload",
      "+cases=build/x8/src/tests/cases +test=backpressure +ready=stall",
      "+cases=build/x8/src/tests/cases +test=backpressure +ready=random +seed=3 +then=dconly",
      "+cases=build/x8/src/tests/cases +test=backpressure +gaps=40 +seed=8",
      "+cases=build/x8/src/tests/cases +test=config",
      "+cases=build/x8/src/tests/cases +test=config +ready=stall +seed=4",
      "+cases=build/x8/src/tests/cases +test=reset",
      "+cases=build/x8/src/tests/cases +test=reset +ready=random +seed=5",
      "+cases=build/x8/src/tests/cases +test=stray",
      "+cases=build/x8/src/tests/cases +test=stray +gaps=30 +seed=6",
      "+cases=build/x8/src/tests/cases +test=extremes +then=dconly",
      "+cases=build/x8/src/tests/cases +test=extremes +ready=random +gaps=20 +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/x8/src/model/lfnst_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "x8/config.mk",
    "sdc": [
      "flow/lfnst_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
