#!/usr/bin/env python3
"""Writes designs/iommu_slice_eco.json and designs/iommu_top_eco.json, the design files of both levels
on the patched copy of the sources."""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCES = "build/eco/src"

source = ROOT / SOURCES
if not (source / "rtl/slice").is_dir():
    sys.exit(f"no patched sources in {SOURCES}, run make eco-sources")


def patched(path):
    return f"{SOURCES}/{path}"


# the patched slice files in the frozen order: package, clock gate, then the slice folder sorted
slice_files = ["rtl/common/iommu_pkg.sv", "rtl/common/clock_gate.sv"]
slice_files += sorted(str(path.relative_to(source)) for path in (source / "rtl/slice").glob("*.sv")
                      if not path.name.endswith("_pkg.sv"))
runs = (source / "tb/runs.txt").read_text().splitlines()
plusargs = [line.strip() for line in runs if line.strip() and not line.startswith("#")]


def eco_design(frozen, files, bench_files, config):
    design = dict(frozen)
    design["files"] = [patched(path) for path in files]
    design["bench"] = dict(frozen["bench"])
    design["bench"]["files"] = [patched(path) for path in bench_files]
    design["bench"]["plusargs"] = plusargs
    design["model"] = patched(frozen["model"])
    design["flow"] = {"config": config, "sdc": frozen["flow"]["sdc"]}
    return design


# slice
frozen_slice = json.loads((ROOT / "designs/iommu_slice.json").read_text())
bench_files = [path for path in frozen_slice["bench"]["files"] if path not in frozen_slice["files"]]
slice_design = eco_design(frozen_slice, slice_files, bench_files, "flow/eco.mk")

# top, whose slice files are those of the patched slice folder
frozen_top = json.loads((ROOT / "designs/iommu_top.json").read_text())
top_files = [path for path in frozen_top["files"] if not path.startswith("rtl/slice/")]
top_files += [path for path in slice_files if path not in top_files]
top_design = eco_design(frozen_top, top_files, frozen_top["bench"]["files"], "flow/eco_top.mk")

designs = {"iommu_slice_eco": slice_design, "iommu_top_eco": top_design}
stale = []
for name, design in designs.items():
    missing = [path for path in design["files"] + design["bench"]["files"] if not (ROOT / path).exists()]
    if missing:
        sys.exit(f"missing in the patched copy for {name}: " + " ".join(missing))
    path = ROOT / "designs" / f"{name}.json"
    text = json.dumps(design, indent=2) + "\n"
    if "--check" in sys.argv:
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
    else:
        path.write_text(text)
if stale:
    sys.exit("stale, run flow/eco/design_json.py: " + " ".join(stale))
