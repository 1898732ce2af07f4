{
  "top": "lfnst_x8",
  "files": [
    "build/eco2/src/rtl/lfnst.v",
    "build/eco2/src/rtl/lfnst_reset_sync.v",
    "build/eco2/src/rtl/lfnst_clock_gate.v",
    "build/eco2/src/rtl/lfnst_parser.v",
    "build/eco2/src/rtl/lfnst_coef_buffer.v",
    "build/eco2/src/rtl/lfnst_core.v",
    "build/eco2/src/rtl/lfnst_sequencer.v",
    "build/eco2/src/rtl/lfnst_kernel_store.v",
    "build/eco2/src/rtl/lfnst_fwd_array.v",
    "build/eco2/src/rtl/lfnst_fwd_lane.v",
    "build/eco2/src/rtl/lfnst_select_register.v",
    "build/eco2/src/rtl/lfnst_copy_register.v",
    "build/eco2/src/rtl/lfnst_quant.v",
    "build/eco2/src/rtl/lfnst_inv_array.v",
    "build/eco2/src/rtl/lfnst_dist.v",
    "build/eco2/src/rtl/lfnst_cost.v",
    "build/eco2/src/rtl/lfnst_result_buffer.v",
    "build/eco2/src/rtl/lfnst_formatter.v",
    "build/eco2/src/rtl/lfnst_booth.v",
    "build/eco2/src/rtl/lfnst_csa_tree.v",
    "build/eco2/src/rtl/lfnst_rate_table.v"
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
      "build/eco2/src/tb/lfnst_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+cases=build/eco2/src/tests/cases +test=workload",
      "+cases=build/eco2/src/tests/cases +test=backpressure +ready=stall +then=enables",
      "+cases=build/eco2/src/tests/cases +test=backpressure +ready=random +seed=3 +then=dconly",
      "+cases=build/eco2/src/tests/cases +test=backpressure +gaps=40 +seed=8",
      "+cases=build/eco2/src/tests/cases +test=config +then=enables",
      "+cases=build/eco2/src/tests/cases +test=config +ready=stall +seed=4",
      "+cases=build/eco2/src/tests/cases +test=reset",
      "+cases=build/eco2/src/tests/cases +test=reset +ready=random +seed=5 +then=enables",
      "+cases=build/eco2/src/tests/cases +test=stray",
      "+cases=build/eco2/src/tests/cases +test=stray +gaps=30 +seed=6 +then=enables",
      "+cases=build/eco2/src/tests/cases +test=extremes +then=dconly",
      "+cases=build/eco2/src/tests/cases +test=extremes +ready=random +gaps=20 +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/lfnst_model.py",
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
