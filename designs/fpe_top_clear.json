{
  "top": "fpe_top",
  "files": [
    "build/eco_clear/src/rtl/fpe_pkg.sv",
    "build/eco_clear/src/rtl/fpe_clock_gate.sv",
    "build/eco_clear/src/rtl/fpe_ram_128x64.sv",
    "build/eco_clear/src/rtl/fpe_ram_64x64.sv",
    "build/eco_clear/src/rtl/fpe_way_bank.sv",
    "build/eco_clear/src/rtl/fpe_meter.sv",
    "build/eco_clear/src/rtl/fpe_sketch.sv",
    "build/eco_clear/src/rtl/fpe_insert.sv",
    "build/eco_clear/src/rtl/fpe_policy.sv",
    "build/eco_clear/src/rtl/fpe_shard_cfg.sv",
    "build/eco_clear/src/rtl/fpe_shard.sv",
    "build/eco_clear/src/rtl/fpe_sync.sv",
    "build/eco_clear/src/rtl/fpe_reset_sync.sv",
    "build/eco_clear/src/rtl/fpe_hash.sv",
    "build/eco_clear/src/rtl/fpe_time.sv",
    "build/eco_clear/src/rtl/fpe_lane.sv",
    "build/eco_clear/src/rtl/fpe_arbiter.sv",
    "build/eco_clear/src/rtl/fpe_spine_drop.sv",
    "build/eco_clear/src/rtl/fpe_verdict_return.sv",
    "build/eco_clear/src/rtl/fpe_merge_stage.sv",
    "build/eco_clear/src/rtl/fpe_tlm_merge.sv",
    "build/eco_clear/src/rtl/fpe_async_fifo.sv",
    "build/eco_clear/src/rtl/fpe_host_window.sv",
    "build/eco_clear/src/rtl/fpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "host_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpe_tb",
    "files": [
      "build/eco_clear/src/model/fpe_model.sv",
      "build/eco_clear/src/tb/fpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=contention +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_host +seed=4",
      "+test=reset_both +seed=5",
      "+test=sketch +seed=6",
      "+test=displace +seed=7",
      "+test=time +seed=8",
      "+test=backpressure +seed=9",
      "+test=meter +seed=10",
      "+test=config +seed=11 +clear=directed",
      "+test=random +seed=12 +clear=sustained"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_clear/src/model/fpe_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fpe_shard"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "flow/constraints/fpe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst",
      "doc/design_review.rst"
    ]
  }
}
