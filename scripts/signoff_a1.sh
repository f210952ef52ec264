#!/usr/bin/env bash
# stepping A1 of both grades from a clean checkout: the released layouts, the rewired slices and their tops,
# sign-off of each level and the project's own checks on each A1 pair
set -u
cd "$(dirname "$0")/.."
out=build/a1/signoff_all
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

# SIGNOFF_RECORD=1 renews the A1 levels' recorded figures after a change that moves them, and
# SIGNOFF_RELEASE=1 holds every sign-off run to the release bars as well
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
if [ -n "${SIGNOFF_RELEASE:-}" ]; then
  record+=(--release)
fi

# the released A0 layouts of both grades, which A1 starts from and is compared with
step a0_slice make -f flow/slice.mk slice-gds slice-views
step a0_top make -f flow/top/top.mk top-gds
step a0_slice_eco make -f flow/eco.mk eco-gds eco-views
step a0_top_eco make -f flow/eco_top.mk eco-top
step a0_grade make -f flow/grade_1100.mk grade-slice-gds grade-slice-views grade-top-gds

# A1 sources, design files, the A1 case and the mask check's own test
step a1_sources make -f flow/a1_sources.mk a1-sources
step a1_designs python3 flow/a1/design_json.py --check
step a1_case make -f flow/a1_case.mk a1-case-test
step a5_case make -f flow/a5_case.mk a5-case-test
step mask_check_test make -f flow/mask_check.mk mask-check-test

# one chain for each grade: the slice, its top, both sign-offs, then the checks of the pair
# at most two top-level sign-offs run at once, since each takes 10 to 14 GB
grade() {
  local g=$1
  local a1="make -f flow/a1_top.mk A1_GRADE=$g A1_SOURCES_MADE=1"
  local slice=iommu_slice_a1 top=iommu_top_a1 signoff=build/a1/signoff
  if [ "$g" = 1100 ]; then
    slice=iommu_slice_1100_a1
    top=iommu_top_1100_a1
    signoff=build/a1_1100/signoff
  fi
  step "slice_$g" $a1 a1-measure a1-layout a1-slice
  if [ "$g" = 1000 ]; then
    step spare_patch_test $a1 a1-spare-test &
    step views_compare_test $a1 a1-views-compare-test &
  fi
  step "views_compare_$g" $a1 a1-views-compare
  step "top_$g" $a1 a1-top-gds a1-top-netlist
  step "unchanged_top_$g" $a1 a1-unchanged-top
  if [ "$g" = 1000 ]; then
    step unchanged_top_test $a1 a1-unchanged-top-test &
  fi
  step "masks_slice_$g" $a1 a1-masks-slice
  step "masks_top_$g" $a1 a1-masks-top
  step "scan_shift_$g" $a1 a1-scan-shift
  step "xcheck_$g" $a1 a1-xcheck
  step "floorplan_slice_$g" $a1 a1-floorplan-slice
  step "floorplan_top_$g" $a1 a1-floorplan-top
  step "utilization_$g" $a1 a1-utilization
  step "channels_$g" $a1 a1-channels
  step "slvt_slice_$g" $a1 a1-slvt-slice
  step "slvt_top_$g" $a1 a1-slvt-top
  step "slice_signoff_$g" signoff run "signoff/$slice.toml" --out "$signoff/$slice" -j 7 "${record[@]}"
  step "top_signoff_$g" signoff run "signoff/$top.toml" --out "$signoff/$top" -j 7 "${record[@]}"
  step "flat_timing_$g" $a1 a1-flat-timing
  step "clock_report_$g" $a1 a1-clock-report
  step "ir_sum_$g" $a1 a1-ir-sum
  wait
}

grade 1000 &
grade 1100 &
wait

passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
failures=$(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')
echo
[ "$failed" -eq 0 ] || echo "failed: $failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
