#!/usr/bin/env bash
# the unchanged-top check passes the A1 top and fails on a moved cell, a changed wire and a missing file
set -u
cd "$(dirname "$0")/../.."
a0=${UNCHANGED_TEST_A0:-build/eco/top/final/iommu_top.def}
a1=${UNCHANGED_TEST_A1:-build/a1/top/final/iommu_top.def}
out=build/checks/unchanged_top
mkdir -p "$out"
for file in "$a0" "$a1"; do
  [ -s "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done
passed=0
failed=0

expect() {
  local name=$1 want=$2 pattern=$3 a1_def=$4
  python3 scripts/check_unchanged_top.py --a0 "$a0" --a1 "$a1_def" > "$out/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; } && grep -q "$pattern" "$out/$name.log"; then
    echo "ok      $name: exit $status, $(grep -m1 "$pattern" "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL    $name: exit $status"
    tail -3 "$out/$name.log" | sed 's/^/        /'
    failed=$((failed + 1))
  fi
}

# one placed cell moved by one site, and one routed segment moved by one track
awk 'moved == 0 && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " x + 54 " "); moved = 1 } { print }' "$a1" > "$out/moved.def"
awk 'done == 0 && /NEW M2 \( [0-9]+ [0-9]+ \)/ { match($0, /NEW M2 \( [0-9]+ /); x = substr($0, RSTART + 9, RLENGTH - 10); sub("NEW M2 \\( " x " ", "NEW M2 ( " x + 36 " "); done = 1 } { print }' "$a1" > "$out/wire.def"

expect same pass "unchanged top: PASS" "$a1"
expect moved_cell fail "FIGURE cells_moved 1" "$out/moved.def"
expect moved_wire fail "not the same" "$out/wire.def"
expect missing fail "cannot be checked" "$out/none.def"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
