include = "signoff/iommu_slice_a1.limits.toml"
design = "designs/iommu_slice_a1.json"

[files]
synth = "build/a1/slice/synth/iommu_slice.v"
def = "build/a1/slice/final/iommu_slice.def"
gds = "build/a1/slice/final/iommu_slice.gds"

# stepping A1 is laid out again with its rtl fixes, so its cells change; it takes
# the released slice's place, keeping the 1,000 MHz floorplan's outline and pins
[frozen]
start = "build/slice/2_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/iommu_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iommu_slice.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# slice port budgets, derived in the plan (Design plan, Port budgets)
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [-0.02, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [-0.02, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

