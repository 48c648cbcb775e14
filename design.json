{
  "top": "lsq",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_reset_sync.sv",
    "rtl/lsq_clock_divider.sv",
    "rtl/lsq_sram_64x64.sv",
    "rtl/lsq_hash.sv",
    "rtl/lsq_signature.sv",
    "rtl/lsq_store_cam.sv",
    "rtl/lsq_load_cam.sv",
    "rtl/lsq_search.sv",
    "rtl/lsq_drain.sv",
    "rtl/lsq_axi_regs.sv",
    "rtl/lsq_tap.sv",
    "rtl/lsq_mbist.sv",
    "rtl/lsq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsq_axi_reset_tb",
    "files": [
      "tb/lsq_ref.sv",
      "tb/lsq_core.sv",
      "tb/lsq_tb.sv",
      "tb/lsq_axi_split.sv",
      "tb/lsq_removal_order.sv",
      "tb/lsq_axi_reset_check.sv",
      "tb/lsq_axi_reset_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=resets",
      "+test=flush",
      "+test=saturation",
      "+test=axi_tap +axi_split",
      "+test=review",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=model_cases +removal_reuse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/lsq_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drains_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High-Performance Cache Based on Bloom Filter for Transactional Memory (Shi, Yang, Wang, Zhang, Wang)",
      "Design of a Multicore Processor Architecture Supporting Transactional Memory (master's thesis)"
    ]
  }
}
