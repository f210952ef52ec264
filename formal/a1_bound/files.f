--top slice_bound
clock_gate_cell.sv
rtl/common/iommu_pkg.sv
rtl/common/clock_gate.sv
rtl/models/fakeram7_128x64.sv
rtl/slice/stream_arbiter.sv
rtl/slice/replay_queue.sv
rtl/slice/miss_unit.sv
rtl/slice/stream_predictor.sv
rtl/slice/slice_ingress.sv
rtl/slice/range_cache.sv
rtl/slice/range_select.sv
rtl/slice/tlb_way_ram.sv
rtl/slice/page_tlb.sv
rtl/slice/translate.sv
rtl/slice/egress_queue.sv
rtl/slice/fill_buffer.sv
rtl/slice/invalidation_unit.sv
rtl/slice/iommu_slice.sv
slice_bound.sv
