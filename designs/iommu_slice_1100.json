{
  "top": "iommu_slice",
  "files": [
    "build/eco/src/rtl/common/iommu_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/slice/egress_queue.sv",
    "build/eco/src/rtl/slice/fill_buffer.sv",
    "build/eco/src/rtl/slice/invalidation_unit.sv",
    "build/eco/src/rtl/slice/iommu_slice.sv",
    "build/eco/src/rtl/slice/miss_unit.sv",
    "build/eco/src/rtl/slice/page_tlb.sv",
    "build/eco/src/rtl/slice/range_cache.sv",
    "build/eco/src/rtl/slice/range_select.sv",
    "build/eco/src/rtl/slice/replay_queue.sv",
    "build/eco/src/rtl/slice/slice_ingress.sv",
    "build/eco/src/rtl/slice/stream_arbiter.sv",
    "build/eco/src/rtl/slice/stream_predictor.sv",
    "build/eco/src/rtl/slice/tlb_way_ram.sv",
    "build/eco/src/rtl/slice/translate.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iommu_tb",
    "files": [
      "build/eco/src/rtl/top/walker_pkg.sv",
      "build/eco/src/rtl/common/reset_sync.sv",
      "build/eco/src/rtl/top/config_registers.sv",
      "build/eco/src/rtl/top/iommu_top.sv",
      "build/eco/src/rtl/top/iommu_walker.sv",
      "build/eco/src/rtl/top/round_robin_arbiter.sv",
      "build/eco/src/rtl/top/walker_event_hold.sv",
      "build/eco/src/rtl/top/walker_fill_arbiter.sv",
      "build/eco/src/rtl/top/walker_gap_cache.sv",
      "build/eco/src/rtl/top/walker_invalidation.sv",
      "build/eco/src/rtl/top/walker_lookup_engine.sv",
      "build/eco/src/rtl/top/walker_miss_arbiter.sv",
      "build/eco/src/rtl/top/walker_miss_queue.sv",
      "build/eco/src/rtl/top/walker_prefetch_engine.sv",
      "build/eco/src/rtl/top/walker_pulse_hold.sv",
      "build/eco/src/rtl/top/walker_read_master.sv",
      "build/eco/src/rtl/top/walker_walk_cache.sv",
      "build/eco/src/tb/iommu_ref_model.sv",
      "build/eco/src/tb/iommu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=traffic +seed=1 +period_ns=0.909",
      "+test=traffic +seed=2 +period_ns=0.909",
      "+test=errors +seed=4 +period_ns=0.909",
      "+test=invalidate +seed=3 +period_ns=0.909",
      "+test=reorder +seed=5 +period_ns=0.909",
      "+test=reset_core +seed=6 +period_ns=0.909",
      "+test=reset_cfg +seed=7 +period_ns=0.909",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +period_ns=0.909",
      "+test=late_prefetch +seed=8 +period_ns=0.909"
    ],
    "seconds": 40
  },
  "macros": [
    "fakeram7_128x64"
  ],
  "flow": {
    "config": "flow/grade_1100.mk",
    "sdc": [
      "constraints/iommu_slice_1100.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/iommu_ref_model.sv",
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
