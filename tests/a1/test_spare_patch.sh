#!/usr/bin/env bash
# the spare mapper maps the A1 change on the released slice, and refuses inputs it cannot serve
set -u
cd "$(dirname "$0")/../.."
build=${A1_TEST_BUILD:-build/a1/slice}
out=build/checks/spare_patch
mkdir -p "$out"
dump=$build/eco/start.dump
netlist=$build/synth/iommu_slice.v
registers=$build/synth/reports/registers.tsv
a0_netlist=build/eco/slice/synth/iommu_slice.v
for file in "$dump" "$netlist" "$registers" "$a0_netlist"; do
  [ -s "$file" ] || { echo "FAIL: missing $file, run make -f flow/a1.mk a1-measure"; exit 1; }
done
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT}_SS_*.lib.gz "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT}_SS_*.lib)
passed=0
failed=0

run() {
  local name=$1 expect=$2 pattern=$3
  shift 3
  python3 flow/a1/spare_patch.py --liberty $libraries --database "$dump" --held scan_en test_mode --dropped scan_out \
    --patch "$out/$name.tcl" --report "$out/$name.txt" "$@" > "$out/$name.log" 2>&1
  local status=$?
  if { [ "$expect" = pass ] && [ $status -eq 0 ]; } || { [ "$expect" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q "$pattern" "$out/$name.log"; then
      echo "ok      $name: exit $status, $(grep -m1 "$pattern" "$out/$name.log")"
      passed=$((passed + 1))
      return
    fi
  fi
  echo "FAIL    $name: exit $status"
  tail -3 "$out/$name.log" | sed 's/^/        /'
  failed=$((failed + 1))
}

all="NAND2 NOR2 AOI22 OAI22 INV BUF XOR2"
run change pass "spares taken 3, cells added 0" --netlist "$netlist" --registers "$registers" --families $all
run no_change fail "no point differs" --netlist "$a0_netlist" --registers "$registers" --families $all
run buffers_only fail "no tree of at most" --netlist "$netlist" --registers "$registers" --families BUF
run two_cells fail "no tree of at most 2" --netlist "$netlist" --registers "$registers" --families $all --max-gates 2
run no_cluster fail "no free spare cell" --netlist "$netlist" --registers "$registers" --families $all \
  --exclude-cluster spare_0_0 spare_0_1 spare_1_0 spare_1_1 spare_2_0 spare_2_1

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
