{
  "top": "boldo_rsel",
  "files": [
    "rtl/boldo_rsel.v",
    "rtl/cfg_regs.v",
    "rtl/clock_gate.v",
    "rtl/codebook.v",
    "rtl/eval_lane.v",
    "rtl/eval_lane_pair.v",
    "rtl/gram.v",
    "rtl/gram_output.v",
    "rtl/gram_recip.v",
    "rtl/gram_rows.v",
    "rtl/gram_scale.v",
    "rtl/gram_staging.v",
    "rtl/history_buffer.v",
    "rtl/intake.v",
    "rtl/lane_form.v",
    "rtl/lane_log.v",
    "rtl/lane_product.v",
    "rtl/lane_product_serial.v",
    "rtl/predictor.v",
    "rtl/result_out.v",
    "rtl/rls_engine.v",
    "rtl/rls_round.v",
    "rtl/rls_seed.v",
    "rtl/selector.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/state_store.v",
    "rtl/sync_cell.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boldo_rsel_tb",
    "files": [
      "tb/boldo_rsel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=intake",
      "+test=backpressure",
      "+test=context",
      "+test=priority",
      "+test=empty",
      "+test=registers",
      "+test=stress_k3",
      "+test=stress_k7",
      "+test=clear",
      "+test=reserved"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/boldo_rsel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_decision",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
