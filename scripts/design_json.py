#!/usr/bin/env python3
"""Writes designs/iommu_slice.json and designs/iommu_top.json from the RTL folders."""
import glob
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def sources(folders):
    files = ["rtl/common/iommu_pkg.sv"]
    for folder in folders:
        files += [f for f in sorted(glob.glob(f"{folder}/*_pkg.sv", root_dir=ROOT)) if f not in files]
    for folder in folders:
        files += [f for f in sorted(glob.glob(f"{folder}/*.sv", root_dir=ROOT)) if not f.endswith("_pkg.sv")]
    return files


BENCH_FILES = ["tb/iommu_ref_model.sv", "tb/iommu_tb.sv"]
PLUSARGS = [line.strip() for line in (ROOT / "tb/runs.txt").read_text().splitlines() if line.strip() and not line.startswith("#")]
CLOCKS = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}]

slice_files = ["rtl/common/iommu_pkg.sv", "rtl/common/clock_gate.sv"] + sources(["rtl/slice"])[1:]
top_files = sources(["rtl/common", "rtl/top", "rtl/slice"])
rest = [f for f in top_files if f not in slice_files]

common = {
    "inc": [],
    "spec": "doc/interface.rst",
    "model": "tb/iommu_ref_model.sv",
    "platform": "asap7",
    "goal": {"figure": "bench_translations_per_kcycle", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

designs = {
    "iommu_slice": {
        "top": "iommu_slice",
        "files": slice_files,
        "clocks": CLOCKS,
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {"top": "iommu_tb", "files": rest + BENCH_FILES, "inc": [], "instance": "dut.u_slice_0",
                  "plusargs": PLUSARGS, "seconds": 40},
        "macros": ["fakeram7_128x64"],
        "flow": {"config": "flow/slice.mk", "sdc": ["constraints/iommu_slice.func.sdc"]},
        **common,
    },
    "iommu_top": {
        "top": "iommu_top",
        "files": top_files,
        "clocks": CLOCKS + [{"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "iommu_tb", "files": BENCH_FILES, "inc": [], "plusargs": PLUSARGS, "seconds": 40},
        "macros": ["fakeram7_128x64", "iommu_slice"],
        "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/iommu_top.func.sdc"]},
        **common,
    },
}

check = "--check" in sys.argv
stale = []
for name, design in designs.items():
    path = ROOT / "designs" / f"{name}.json"
    text = json.dumps(design, indent=2) + "\n"
    if check:
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
    else:
        path.parent.mkdir(exist_ok=True)
        path.write_text(text)
if stale:
    sys.exit("stale, run scripts/design_json.py: " + " ".join(stale))
