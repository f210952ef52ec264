#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/cases
slice_def=${SLICE_DEF:-build/slice/7_placed.def}
top_def=${TOP_DEF:-build/top/6_placed.def}
top_lef=()
if [ -n "${TOP_SLICE_LEF:-}" ]; then
    top_lef=(--top-lef "$TOP_SLICE_LEF")
fi

# bad inputs
rm -rf "$out"
mkdir -p "$out"
if ! python3 tests/cases/floorplan_bad/make_cases.py --slice-def "$slice_def" --top-def "$top_def" \
        "${top_lef[@]}" --out "$out"; then
    echo "the cases could not be made from $slice_def and $top_def"
    echo "0 passed, 1 failed"
    exit 1
fi

# one run a case
sorted() {
    tr , '\n' | sed '/^$/d' | sort -u | paste -sd, -
}
passed=0
failed=0
while IFS='|' read -r name rules fails may_fail measures; do
    log=$out/$name.log
    python3 scripts/check_floorplan.py "$rules" > "$log" 2>&1
    status=$?
    got=$(sed -n 's/^FAIL \([a-z]*\):.*/\1/p' "$log" | sorted)
    for rule in ${may_fail//,/ }; do
        got=$(echo "$got" | tr , '\n' | grep -vx "$rule" | paste -sd, -)
    done
    expected=$(echo "$fails" | sorted)
    want_status=1
    if [ -z "$expected" ]; then
        want_status=0
    fi
    if [ "$got" = "$expected" ] && [ "$status" -eq "$want_status" ]; then
        echo "ok      $name: ${expected:-passes}"
        passed=$((passed + 1))
    else
        echo "FAILED  $name: expected ${expected:-a pass} (exit $want_status), got ${got:-a pass} (exit $status)"
        sed 's/^/        /' "$log" | head -20
        failed=$((failed + 1))
    fi

    for measure in ${measures//,/ }; do
        script=${measure%=*}
        want=${measure#*=}
        python3 "scripts/measure_$script.py" "$rules" > "$out/$name.$script.log" 2>&1
        status=$?
        figure=$(grep -m1 '^FIGURE' "$out/$name.$script.log")
        if [ "$status" -eq "$want" ] && [ -n "$figure" ]; then
            echo "ok      $name: measure_$script exits $status (${figure#FIGURE })"
            passed=$((passed + 1))
        else
            echo "FAILED  $name: measure_$script exits $status, expected $want"
            sed 's/^/        /' "$out/$name.$script.log" | head -10
            failed=$((failed + 1))
        fi
    done
done < "$out/cases.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
