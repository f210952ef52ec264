{
  "top": "iommu_top",
  "files": [
    "build/a1/src/rtl/common/iommu_pkg.sv",
    "build/a1/src/rtl/top/walker_pkg.sv",
    "build/a1/src/rtl/common/clock_gate.sv",
    "build/a1/src/rtl/common/reset_sync.sv",
    "build/a1/src/rtl/top/config_registers.sv",
    "build/a1/src/rtl/top/iommu_top.sv",
    "build/a1/src/rtl/top/iommu_walker.sv",
    "build/a1/src/rtl/top/round_robin_arbiter.sv",
    "build/a1/src/rtl/top/walker_event_hold.sv",
    "build/a1/src/rtl/top/walker_fill_arbiter.sv",
    "build/a1/src/rtl/top/walker_gap_cache.sv",
    "build/a1/src/rtl/top/walker_invalidation.sv",
    "build/a1/src/rtl/top/walker_lookup_engine.sv",
    "build/a1/src/rtl/top/walker_miss_arbiter.sv",
    "build/a1/src/rtl/top/walker_miss_queue.sv",
    "build/a1/src/rtl/top/walker_prefetch_engine.sv",
    "build/a1/src/rtl/top/walker_pulse_hold.sv",
    "build/a1/src/rtl/top/walker_read_master.sv",
    "build/a1/src/rtl/top/walker_walk_cache.sv",
    "build/a1/src/rtl/slice/egress_queue.sv",
    "build/a1/src/rtl/slice/fill_buffer.sv",
    "build/a1/src/rtl/slice/invalidation_unit.sv",
    "build/a1/src/rtl/slice/iommu_slice.sv",
    "build/a1/src/rtl/slice/miss_unit.sv",
    "build/a1/src/rtl/slice/page_tlb.sv",
    "build/a1/src/rtl/slice/range_cache.sv",
    "build/a1/src/rtl/slice/range_select.sv",
    "build/a1/src/rtl/slice/replay_queue.sv",
    "build/a1/src/rtl/slice/slice_ingress.sv",
    "build/a1/src/rtl/slice/stream_arbiter.sv",
    "build/a1/src/rtl/slice/stream_predictor.sv",
    "build/a1/src/rtl/slice/tlb_way_ram.sv",
    "build/a1/src/rtl/slice/translate.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "iommu_tb",
    "files": [
      "build/a1/src/tb/iommu_ref_model.sv",
      "build/a1/src/tb/iommu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=errors +seed=4",
      "+test=invalidate +seed=3",
      "+test=reorder +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_cfg +seed=7",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=late_prefetch +seed=8",
      "+test=a1_prefetch_gate +seed=9",
      "+test=a1_fixes +seed=10"
    ],
    "seconds": 40
  },
  "macros": [
    "fakeram7_128x64",
    "iommu_slice"
  ],
  "flow": {
    "config": "flow/a1_top.mk",
    "sdc": [
      "constraints/iommu_top.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/a1/src/tb/iommu_ref_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_translations_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
