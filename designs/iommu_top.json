{
  "top": "iommu_top",
  "files": [
    "rtl/common/iommu_pkg.sv",
    "rtl/top/walker_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/top/config_registers.sv",
    "rtl/top/iommu_top.sv",
    "rtl/top/iommu_walker.sv",
    "rtl/top/round_robin_arbiter.sv",
    "rtl/top/walker_event_hold.sv",
    "rtl/top/walker_fill_arbiter.sv",
    "rtl/top/walker_gap_cache.sv",
    "rtl/top/walker_invalidation.sv",
    "rtl/top/walker_lookup_engine.sv",
    "rtl/top/walker_miss_arbiter.sv",
    "rtl/top/walker_miss_queue.sv",
    "rtl/top/walker_prefetch_engine.sv",
    "rtl/top/walker_pulse_hold.sv",
    "rtl/top/walker_read_master.sv",
    "rtl/top/walker_walk_cache.sv",
    "rtl/slice/egress_queue.sv",
    "rtl/slice/fill_buffer.sv",
    "rtl/slice/invalidation_unit.sv",
    "rtl/slice/iommu_slice.sv",
    "rtl/slice/miss_unit.sv",
    "rtl/slice/page_tlb.sv",
    "rtl/slice/range_cache.sv",
    "rtl/slice/range_select.sv",
    "rtl/slice/replay_queue.sv",
    "rtl/slice/slice_ingress.sv",
    "rtl/slice/stream_arbiter.sv",
    "rtl/slice/stream_predictor.sv",
    "rtl/slice/tlb_way_ram.sv",
    "rtl/slice/translate.sv"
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
      "tb/iommu_ref_model.sv",
      "tb/iommu_tb.sv"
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
      "+test=late_prefetch +seed=8"
    ],
    "seconds": 40
  },
  "macros": [
    "fakeram7_128x64",
    "iommu_slice"
  ],
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/iommu_top.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "tb/iommu_ref_model.sv",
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
