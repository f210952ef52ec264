#!/usr/bin/env python3
"""Writes designs/iommu_slice_eco.json, the slice's design file on the patched copy of the sources."""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCES = "build/eco/src"

source = ROOT / SOURCES
if not (source / "rtl/slice").is_dir():
    sys.exit(f"no patched sources in {SOURCES}, run make eco-sources")

frozen = json.loads((ROOT / "designs/iommu_slice.json").read_text())


def patched(path):
    return f"{SOURCES}/{path}"


# the patched slice files in the frozen order: package, clock gate, then the slice folder sorted
slice_files = ["rtl/common/iommu_pkg.sv", "rtl/common/clock_gate.sv"]
slice_files += sorted(str(path.relative_to(source)) for path in (source / "rtl/slice").glob("*.sv")
                      if not path.name.endswith("_pkg.sv"))
bench_files = [path for path in frozen["bench"]["files"] if path not in frozen["files"]]
runs = (source / "tb/runs.txt").read_text().splitlines()

design = dict(frozen)
design["files"] = [patched(path) for path in slice_files]
design["bench"] = dict(frozen["bench"])
design["bench"]["files"] = [patched(path) for path in bench_files]
design["bench"]["plusargs"] = [line.strip() for line in runs if line.strip() and not line.startswith("#")]
design["model"] = patched(frozen["model"])
design["flow"] = {"config": "flow/eco.mk", "sdc": frozen["flow"]["sdc"]}

missing = [path for path in design["files"] + design["bench"]["files"] if not (ROOT / path).exists()]
if missing:
    sys.exit("missing in the patched copy: " + " ".join(missing))

path = ROOT / "designs/iommu_slice_eco.json"
text = json.dumps(design, indent=2) + "\n"
if "--check" in sys.argv:
    if not path.exists() or path.read_text() != text:
        sys.exit("stale, run flow/eco/design_json.py: designs/iommu_slice_eco.json")
else:
    path.write_text(text)
