{
  "top": "tmu",
  "files": [
    "rtl/tmu.v",
    "rtl/tmu_reset_sync.v",
    "rtl/tmu_sync.v",
    "rtl/tmu_clock_gate.v",
    "rtl/tmu_sram.v",
    "rtl/tmu_apb.v",
    "rtl/tmu_desc_table.v",
    "rtl/tmu_address_path.v",
    "rtl/tmu_addr_ctrl.v",
    "rtl/tmu_face_select.v",
    "rtl/tmu_recip.v",
    "rtl/tmu_project.v",
    "rtl/tmu_quad_lod.v",
    "rtl/tmu_tap_gen.v",
    "rtl/tmu_filter_path.v",
    "rtl/tmu_store_arb.v",
    "rtl/tmu_texel_store.v",
    "rtl/tmu_filter.v",
    "rtl/tmu_result_fifo.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/tmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=seams +case=seams",
      "+test=sizes +case=sizes",
      "+test=special +case=special",
      "+test=malformed +case=malformed",
      "+test=backpressure +case=seams +seed=2",
      "+test=apb +case=midstream",
      "+test=reset_core +case=seams +seed=3",
      "+test=reset_apb +case=seams +seed=4",
      "+test=store_order +case=filter +seed=5",
      "+test=random +case=workload +seed=7",
      "+test=store_cases +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
