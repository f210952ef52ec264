#!/usr/bin/env python3
"""Writes the design files of the four A1 levels from those of their A0 levels, on the A1 copy of the sources."""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
A0_SOURCES = "build/eco/src/"
A1_SOURCES = "build/a1/src/"

runs_path = ROOT / A1_SOURCES / "tb/runs.txt"
if not runs_path.is_file():
    sys.exit(f"no A1 sources in {A1_SOURCES}, run make -f flow/a1_sources.mk a1-sources")
runs = [line.strip() for line in runs_path.read_text().splitlines() if line.strip() and not line.startswith("#")]

# A1 level: (A0 design file, flow configuration)
levels = {
    "iommu_slice_a1": ("iommu_slice_eco", "flow/a1.mk"),
    "iommu_top_a1": ("iommu_top_eco", "flow/a1_top.mk"),
    "iommu_slice_1100_a1": ("iommu_slice_1100", "flow/a1.mk"),
    "iommu_top_1100_a1": ("iommu_top_1100", "flow/a1_top.mk"),
}


def moved(path):
    if path.startswith(A0_SOURCES):
        return A1_SOURCES + path[len(A0_SOURCES):]
    return path


stale = []
for name, (base, config) in levels.items():
    design = json.loads((ROOT / "designs" / f"{base}.json").read_text())
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # the grade's runs carry its period, as in its A0 design file
    suffix = ""
    first = design["bench"]["plusargs"][0]
    if "+period_ns=" in first:
        suffix = " " + first[first.index("+period_ns="):].split()[0]
    design["bench"]["plusargs"] = [run + suffix for run in runs]
    design["flow"] = {"config": config, "sdc": design["flow"]["sdc"]}

    missing = [path for path in design["files"] + design["bench"]["files"] if not (ROOT / path).exists()]
    if missing:
        sys.exit(f"missing in the A1 copy for {name}: " + " ".join(missing))
    path = ROOT / "designs" / f"{name}.json"
    text = json.dumps(design, indent=2) + "\n"
    if "--check" in sys.argv:
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
    else:
        path.write_text(text)
if stale:
    sys.exit("stale, run flow/a1/design_json.py: " + " ".join(stale))
