#!/usr/bin/env bash
# the 1,100 MHz grade from a clean checkout to GDS, then sign-off and the project's own checks on the pair
set -u
cd "$(dirname "$0")/.."
out=build/grade_1100/signoff_all
mkdir -p "$out"
results=$out/results.txt
: > "$results"

# each step's verdict goes to the results file, since the chains below run in subshells
step() {
  local name=$1
  shift
  local log=$out/$name.log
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

# SIGNOFF_RECORD=1 renews the grade's recorded figures after a change that moves them
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
grade="make -f flow/grade_1100.mk"

# the 1,000 MHz floorplans that the grade keeps, and the grade's layouts
step designs python3 scripts/grade_design_json.py --grade 1100 --period 0.909 --check
step reference_slice make -f flow/slice.mk slice-floorplan slice-views
step reference_top make -f flow/top/top.mk top-floorplan
step slice_gds $grade grade-slice-gds grade-slice-views
step top_gds $grade grade-top-gds

# sign-off of each level, the slice first, since the top's levels check reads its run
step slice_signoff signoff run signoff/iommu_slice_1100.toml --out build/grade_1100/signoff/iommu_slice_1100 -j 8 "${record[@]}"

# the top's sign-off and the checks that read its run, beside the checks that need only the layouts
top() {
  step top_signoff signoff run signoff/iommu_top_1100.toml --out build/grade_1100/signoff/iommu_top_1100 -j 8 "${record[@]}"
  step flat_timing $grade grade-flat-timing
  step clock_report $grade grade-clock-report
  step ir_sum $grade grade-ir-sum
}

layouts() {
  step change_test $grade grade-change-test
  step scan_shift $grade grade-scan-shift
  step xcheck $grade grade-xcheck
  step floorplan_slice $grade grade-floorplan-slice
  step floorplan_top $grade grade-floorplan-top
  step utilization $grade grade-utilization
  step channels $grade grade-channels
  step slvt_slice $grade grade-slvt-slice
  step slvt_top $grade grade-slvt-top
}

top &
layouts &
wait

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
failures=$(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')
echo
[ "$failed" -eq 0 ] || echo "failed: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
