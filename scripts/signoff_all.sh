#!/usr/bin/env bash
# every level from a clean checkout to GDS, then sign-off and the project's own checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
results=build/signoff_all/results.txt
: > "$results"

# each step's verdict goes to the results file, since the two chains below run in subshells
step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass $name" >> "$results"
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >> "$results"
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# SIGNOFF_RECORD=1 renews the recorded figures of every level after a change that moves them
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi

# layouts
step slice_gds make -f flow/slice.mk slice-gds slice-views
step top_gds make -f flow/top/top.mk top-gds

# sign-off of each level, the slice first, since the top's levels check reads its run
step slice_signoff signoff run signoff/iommu_slice.toml --out build/signoff/iommu_slice -j 8 "${record[@]}"

# the frozen top's sign-off and own checks, and beside them the change on the closed slice and the top
# closed again with it, which need only the frozen layouts; each top-level sign-off takes 7 jobs
frozen() {
  step top_signoff signoff run signoff/iommu_top.toml --out build/signoff/iommu_top -j 7 "${record[@]}"
  step scan_shift make -f flow/dft.mk scan-shift TOP_SCAN_DB="$PWD/build/top/9_eco.odb"
  step flat_timing make -f flow/flat.mk flat-timing
  step clock_report make -f flow/flat.mk clock-report
  step ir_sum make -f flow/flat.mk ir-sum
  step xcheck make -f flow/dft.mk xcheck TOP_SCAN_DB="$PWD/build/top/9_eco.odb"
  step floorplan_slice python3 scripts/check_floorplan.py scripts/floorplan/iommu_slice.toml --stage routed --def build/slice/final/iommu_slice.def
  step floorplan_top python3 scripts/check_floorplan.py scripts/floorplan/iommu_top.toml --stage routed --def build/top/final/iommu_top.def
  step utilization python3 scripts/measure_utilization.py scripts/floorplan/iommu_slice.toml --stage routed --def build/slice/final/iommu_slice.def
  step channels python3 scripts/measure_channels.py scripts/floorplan/iommu_top.toml
  step slvt_slice python3 scripts/measure_slvt.py scripts/floorplan/iommu_slice.toml --def build/slice/final/iommu_slice.def
  step slvt_top python3 scripts/measure_slvt.py scripts/floorplan/iommu_top.toml --def build/top/final/iommu_top.def
}

changed() {
  step eco_sources make -f flow/eco.mk eco-sources
  step eco_designs python3 flow/eco/design_json.py --check
  step slice_eco make -f flow/eco.mk eco
  step slice_eco_test make -f flow/eco.mk eco-test
  step slice_eco_signoff signoff run signoff/iommu_slice_eco.toml --out build/eco/signoff/iommu_slice_eco -j 7 "${record[@]}"
  step top_eco make -f flow/eco_top.mk eco-top
  step top_eco_signoff signoff run signoff/iommu_top_eco.toml --out build/eco/signoff/iommu_top_eco -j 7 "${record[@]}"
  # the project's checks across both levels of the changed pair
  step eco_flat_timing make -f flow/eco_top.mk eco-flat-timing
  step eco_clock_report make -f flow/eco_top.mk eco-clock-report
  step eco_ir_sum make -f flow/eco_top.mk eco-ir-sum
  step floorplan_slice_eco python3 scripts/check_floorplan.py scripts/floorplan/iommu_slice.toml --stage routed --def build/eco/slice/final/iommu_slice.def
  step floorplan_top_eco python3 scripts/check_floorplan.py scripts/floorplan/iommu_top.toml --stage routed --def build/eco/top/final/iommu_top.def
  step scan_shift_eco make -f flow/eco_top.mk eco-scan-shift
  step xcheck_eco make -f flow/eco_top.mk eco-xcheck
  step utilization_eco make -f flow/eco_top.mk eco-utilization
  step slvt_slice_eco make -f flow/eco_top.mk eco-slvt-slice
  step slvt_top_eco make -f flow/eco_top.mk eco-slvt-top
}

frozen &
changed &
wait

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
failures=$(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')
echo
[ "$failed" -eq 0 ] || echo "failed: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
