#!/usr/bin/env bash
# the checks of every landing; each step is counted, and the last line gives the totals
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

verdict() {
  local log=$1
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$log" && ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' "$log"
}

signoff_step() {
  local name=$1
  shift
  step "$name" bash -c "signoff run $* > build/ci/$name.run 2>&1; status=\$?; cat build/ci/$name.run; [ \$status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' build/ci/$name.run"
}

# design files
step designs python3 scripts/design_json.py --check
step grade_designs python3 scripts/grade_design_json.py --grade 1100 --period 0.909 --check

# testbench, coverage and mutants at both levels
signoff_step slice_function signoff/iommu_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice -j 8
signoff_step top_function signoff/iommu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 8

# slice flow through placement, held to its checks
step slice_global make -f flow/slice.mk slice-global
step slice_equiv make -f flow/slice.mk slice-equiv
step slice_place make -f flow/slice.mk slice-place
step slice_views make -f flow/slice.mk slice-views

# top flow through placement, with the slice's views as an estimate
step top_place make -f flow/top/top.mk top-place

# constraints before routing
signoff_step slice_early signoff/iommu_slice.toml --early build/slice/5_global.def --out build/signoff/ci_slice_early
signoff_step top_early signoff/iommu_top.toml --early build/top/6_placed.def --out build/signoff/ci_top_early

# the 1,100 MHz grade's slice through placement, its constraints before routing, and the change's run
step grade_slice_place make -f flow/grade_1100.mk grade-slice-place
signoff_step grade_slice_early signoff/iommu_slice_1100.toml --early build/grade_1100/slice/5_global.def --out build/signoff/ci_grade_slice_early
step grade_change_test make -f flow/grade_1100.mk grade-change-test

# stepping A1: its case on the RTL and the gate's proof (both hold on A1 and fail on A0), its design files,
# the cases of its fixes (each fails on the released A1 RTL), and its slice through placement with its
# equivalence proof and its constraints before routing
step a1_case make -f flow/a1_case.mk a1-case-test
step a1_gate_proof make -f flow/a1_bound.mk a1-gate-proof
step a1_designs python3 flow/a1/design_json.py --check
step a1_fixes_case make -f flow/fixes_case.mk fixes-case-test
step a1_slice_place make -f flow/a1_layout.mk a1-slice-place a1-slice-equiv
signoff_step a1_slice_early signoff/iommu_slice_a1.toml --early build/a1/slice/5_global.def --out build/signoff/ci_a1_slice_early

# erratum A5 (design review row A5): the listed miss still shows at A0 and the released A1 RTL and not at
# the fixed one, the software sequences that avoid it and recover from it pass, and the check fails on a
# sequence without its ENABLE clear
step a5_case make -f flow/a5_case.mk a5-case-test
step a5_case_fails_on_bad_input make -f flow/a5_case.mk a5-case-bad-input-test

# floorplan and scan rules
step floorplan_slice python3 scripts/check_floorplan.py scripts/floorplan/iommu_slice.toml
step floorplan_top python3 scripts/check_floorplan.py scripts/floorplan/iommu_top.toml
step floorplan_rules_fail_on_bad_input bash scripts/test_check_floorplan.sh

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
