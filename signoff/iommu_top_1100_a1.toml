include = ["signoff/iommu_top_1100_a1.limits.toml", "flow/top/power_sources.toml"]
design = "designs/iommu_top_1100_a1.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/a1_1100/top/synth/iommu_top.v"
def = "build/a1_1100/top/final/iommu_top.def"
gds = "build/a1_1100/top/final/iommu_top.gds"

# stepping A1 is laid out again with its rtl fixes, so its cells change; it takes
# the released top's place, keeping the 1,000 MHz floorplan's outline and pins
[frozen]
start = "build/top/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/iommu_top_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iommu_top.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "iommu_slice"
lef = "build/a1_1100/slice/views/iommu_slice.lef"
gds = "build/a1_1100/slice/final/iommu_slice.gds"
lib = { slow = "build/a1_1100/slice/views/iommu_slice_slow.lib", typical = "build/a1_1100/slice/views/iommu_slice_typical.lib", fast = "build/a1_1100/slice/views/iommu_slice_fast.lib" }
report = "build/a1_1100/signoff/iommu_slice_1100_a1/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized into its own domain by a three-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["mem_arlen", "mem_arsize", "mem_arburst"]
reason = "every read is one 16-byte INCR beat, so the burst fields of the read address channel are fixed by the interface specification"

[[allow]]
what = "unread_input"
names = ["mem_rdata[110]", "mem_rdata[111]", "mem_rdata[112]", "mem_rdata[113]", "mem_rdata[114]", "mem_rdata[115]", "mem_rdata[116]", "mem_rdata[117]", "mem_rdata[118]", "mem_rdata[119]", "mem_rdata[120]", "mem_rdata[121]", "mem_rdata[122]", "mem_rdata[123]", "mem_rdata[124]", "mem_rdata[125]", "mem_rdata[126]", "mem_rdata[127]"]
reason = "bits 127 to 110 are ignored in a range descriptor, and in the upper page-table entry of a beat they fall in its ignored bits 63 to 46"
