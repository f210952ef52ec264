#!/usr/bin/env bash
# stepping A1 of both grades laid out from its rtl, from a clean checkout to GDS, then sign-off and the
# project's own checks on each pair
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

# SIGNOFF_RECORD=1 renews the A1 rows of runs/signoff.csv, SIGNOFF_RELEASE=1 holds each run to the release bars
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
if [ -n "${SIGNOFF_RELEASE:-}" ]; then
  record+=(--release)
fi

# sources and design files, made once before the runs that read them side by side
step a1_sources make -f flow/a1_sources.mk a1-sources
step a1_designs python3 flow/a1/design_json.py --check

# the directed cases on the rtl
cases() {
  step a1_case make -f flow/a1_case.mk a1-case-test A1_SOURCES_MADE=1
  step a5_case make -f flow/a5_case.mk a5-case-test A1_SOURCES_MADE=1
  step fixes_case make -f flow/fixes_case.mk fixes-case-test A1_SOURCES_MADE=1
  step a1_gate_proof make -f flow/a1_bound.mk a1-gate-proof A1_SOURCES_MADE=1
}

# the 1,000 MHz floorplans whose outline and pins the frozen checks hold both grades to
reference() {
  step reference_slice make -f flow/slice.mk slice-floorplan slice-views
  step reference_top make -f flow/top/top.mk top-floorplan
  touch "$out/reference.made"
}

grade() {
  local g=$1
  local a1="make -f flow/a1_layout.mk A1_GRADE=$g A1_SOURCES_MADE=1"
  local slice=iommu_slice_a1 top=iommu_top_a1 signoff=build/a1/signoff
  if [ "$g" = 1100 ]; then
    slice=iommu_slice_1100_a1
    top=iommu_top_1100_a1
    signoff=build/a1_1100/signoff
  fi
  step "slice_$g" $a1 a1-slice-equiv a1-slice-gds a1-slice-views
  step "top_$g" $a1 a1-top-gds
  while [ ! -e "$out/reference.made" ]; do
    sleep 20
  done
  step "slice_signoff_$g" signoff run "signoff/$slice.toml" --out "$signoff/$slice" -j 7 "${record[@]}"
  layouts "$g" &
  step "top_signoff_$g" signoff run "signoff/$top.toml" --out "$signoff/$top" -j 7 "${record[@]}"
  step "flat_timing_$g" $a1 a1-flat-timing
  step "clock_report_$g" $a1 a1-clock-report
  step "ir_sum_$g" $a1 a1-ir-sum
  step "cross_clock_$g" $a1 a1-cross-clock
  wait
}

# the checks that need only the routed layouts
layouts() {
  local g=$1
  local a1="make -f flow/a1_layout.mk A1_GRADE=$g A1_SOURCES_MADE=1"
  step "scan_shift_$g" $a1 a1-scan-shift
  step "xcheck_$g" $a1 a1-xcheck
  step "floorplan_slice_$g" $a1 a1-floorplan-slice
  step "floorplan_top_$g" $a1 a1-floorplan-top
  step "utilization_$g" $a1 a1-utilization
  step "channels_$g" $a1 a1-channels
  step "slvt_slice_$g" $a1 a1-slvt-slice
  step "slvt_top_$g" $a1 a1-slvt-top
}

rm -f "$out/reference.made"
cases &
reference &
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
