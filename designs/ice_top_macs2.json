{
  "top": "ice_top",
  "files": [
    "rtl/ice_pkg.sv",
    "rtl/ice_clock_gate.sv",
    "rtl/ice_sample_rf.sv",
    "rtl/ice_acc_rf.sv",
    "rtl/ice_cmac.sv",
    "rtl/ice_fold.sv",
    "rtl/ice_tile_schedule.sv",
    "rtl/ice_tile_control.sv",
    "rtl/ice_tile.sv",
    "rtl/ice_slot_sram.sv",
    "rtl/ice_avg_sram.sv",
    "rtl/ice_unpack.sv",
    "rtl/ice_broadcast.sv",
    "rtl/ice_config.sv",
    "rtl/ice_sequencer.sv",
    "rtl/ice_reduce.sv",
    "rtl/ice_normalize.sv",
    "rtl/ice_divide.sv",
    "rtl/ice_report.sv",
    "rtl/ice_top.sv"
  ],
  "inc": [],
  "defines": {
    "ICE_MACS": 2
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ice_tb",
    "files": [
      "tb/ice_bench.sv",
      "tb/ice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=malformed",
      "+test=reset_slot",
      "+test=reset_post",
      "+test=config",
      "+test=exponent_fall",
      "+test=zero_subband",
      "+test=all_entries",
      "+test=empty_subbands",
      "+test=backpressure +seed=5",
      "+test=reset_post +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ice_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ice_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ice_top_macs2/config.mk",
    "sdc": [
      "flow/constraints/ice_top_func.sdc"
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
