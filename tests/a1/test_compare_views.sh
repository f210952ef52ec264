#!/usr/bin/env bash
# the view comparison passes the A1 fast view against A0's, and fails on a moved value, a lost pin,
# a changed latency, a cut file and a missing file
set -u
cd "$(dirname "$0")/../.."
a0=${VIEWS_TEST_A0:-build/eco/slice/views}
a1=${VIEWS_TEST_A1:-build/a1/slice/views}
out=build/checks/compare_views
mkdir -p "$out"
for file in "$a0/iommu_slice_fast.lib" "$a1/iommu_slice_fast.lib" "$a0/iommu_slice_fast.clock" "$a1/iommu_slice_fast.clock"; do
  [ -s "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done
passed=0
failed=0

expect() {
  local name=$1 want=$2 pattern=$3 lib=$4 clock=$5
  python3 scripts/compare_views.py "$a0/iommu_slice_fast.lib" "$lib" --clock "$a0/iommu_slice_fast.clock" "$clock" \
    --max-delta 1.0 --max-cap-delta 0.1 --label "$name" > "$out/$name.log" 2>&1
  local status=$?
  if { { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; } && grep -q "$pattern" "$out/$name.log"; then
    echo "ok      $name: exit $status, $(grep -m1 "$pattern" "$out/$name.log" | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "FAIL    $name: exit $status"
    tail -3 "$out/$name.log" | sed 's/^/        /'
    failed=$((failed + 1))
  fi
}

# the first value of the first setup table raised by 2 ps
awk 'done == 0 && seen && /values\("/ { match($0, /values\("[-0-9.]+/); v = substr($0, RSTART + 8, RLENGTH - 8); sub("values\\(\"" v, "values(\"" v + 2); done = 1 }
     /timing_type : setup_rising/ { seen = 1 } { print }' "$a1/iommu_slice_fast.lib" > "$out/moved.lib"
# the pin inv_ack left out
awk '/^    pin\("inv_ack"\)/ { skip = 1; depth = 0 } skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0 && /\}/) skip = 0; next } { print }' \
  "$a1/iommu_slice_fast.lib" > "$out/no_pin.lib"
head -c 300000 "$a1/iommu_slice_fast.lib" > "$out/cut.lib"
awk '{ printf "%s %.4f\n", $1, $2 + 1.5 }' "$a1/iommu_slice_fast.clock" > "$out/late.clock"

expect same pass "^PASS same" "$a1/iommu_slice_fast.lib" "$a1/iommu_slice_fast.clock"
expect moved_value fail "ctl_prefetch/clk/setup_rising/rise_constraint moved by 1.9" "$out/moved.lib" "$a1/iommu_slice_fast.clock"
expect lost_pin fail "pin inv_ack is in only one view" "$out/no_pin.lib" "$a1/iommu_slice_fast.clock"
expect late_clock fail "mean register latency moved" "$a1/iommu_slice_fast.lib" "$out/late.clock"
expect cut_file fail "^FAIL cut_file: unreadable text" "$out/cut.lib" "$a1/iommu_slice_fast.clock"
expect missing fail "^FAIL missing: .*No such file" "$out/none.lib" "$a1/iommu_slice_fast.clock"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
