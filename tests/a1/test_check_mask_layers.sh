#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
python=${PYTHON_EXE:-python3}
base_a0=${MASK_TEST_A0:-build/slice/final/iommu_slice.gds}
base_a1=${MASK_TEST_A1:-build/eco/slice/final/iommu_slice.gds}
out=build/checks/mask_layers
check() {
    "$python" scripts/check_mask_layers.py "$@"
}

for file in "$base_a0" "$base_a1"; do
    if [ ! -f "$file" ]; then
        echo "no $file, so the cases cannot be made"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

# copies of the changed slice, each with its true differences taken from a flat xor around the change
if ! "$python" - "$base_a1" "$out" > "$out/make_cases.log" 2>&1 <<'PYTHON'
import sys

import klayout.db as db

source, out = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
dbu = layout.dbu
site = round(0.054 / dbu)


def expected(name, changed, window):
    original = db.Layout()
    original.read(source)
    differing = []
    for index in changed.layer_indexes():
        info = changed.get_info(index)
        before = original.find_layer(info.layer, info.datatype)
        regions = []
        labels = []
        for side, layer in ((original, before), (changed, index)):
            cell = side.top_cell()
            if layer is None:
                regions.append(db.Region())
                labels.append([])
                continue
            regions.append(db.Region(cell.begin_shapes_rec_overlapping(layer, window)) & db.Region(window))
            iterator = cell.begin_shapes_rec_touching(layer, window)
            iterator.shape_flags = db.Shapes.STexts
            found = []
            for item in iterator.each():
                text = item.shape().text
                point = item.trans() * db.Point(text.x, text.y)
                found.append((text.string, point.x, point.y))
            labels.append(sorted(found))
        if not (regions[0] ^ regions[1]).is_empty() or labels[0] != labels[1]:
            differing.append(f"{info.layer}/{info.datatype}")
    with open(f"{out}/{name}.expected", "w") as stream:
        stream.write(",".join(sorted(differing)) + "\n")


def write(name, changed):
    changed.write(f"{out}/{name}.gds")


# one logic cell moved right by one placement site
moved = layout.dup()
instance = min((i for i in moved.top_cell().each_inst() if i.cell.name.startswith("NAND2x1_")),
               key=lambda i: (i.trans.disp.y, i.trans.disp.x))
window = instance.bbox().enlarged(4 * site, 4 * site)
print(f"moved {instance.cell.name} at {instance.trans} by {site} units")
instance.transform(db.Trans(site, 0))
write("moved_cell", moved)
expected("moved_cell", moved, window)

# metal only: an M3 shape added, an M4 shape moved by one M4 pitch, an M3 label renamed
metal = layout.dup()
cell = metal.top_cell()
m3 = metal.find_layer(30, 0)
m4 = metal.find_layer(40, 0)
m3_label = metal.find_layer(30, 2)
corner = cell.bbox().center()
added = db.Box(corner.x, corner.y, corner.x + round(2.0 / dbu), corner.y + round(0.072 / dbu))
cell.shapes(m3).insert(added)
shape = next(iter(sorted(cell.shapes(m4).each(), key=lambda item: (item.bbox().bottom, item.bbox().left))))
window = added.enlarged(site, site) + shape.bbox().enlarged(round(0.144 / dbu), round(0.144 / dbu))
shape.transform(db.Trans(0, round(0.048 / dbu)))
label = next(iter(cell.shapes(m3_label).each()))
window += label.bbox().enlarged(site, site)
label.text_string = label.text_string + "_renamed"
print(f"metal copy: M3 box {added}, M4 shape moved near {shape.bbox()}, label now {label.text_string}")
write("metal_only", metal)
expected("metal_only", metal, window)

# a base layer and a metal label layer taken out
missing = layout.dup()
missing.delete_layer(missing.find_layer(88, 0))
write("missing_base_layer", missing)
missing = layout.dup()
missing.delete_layer(missing.find_layer(60, 2))
write("missing_metal_layer", missing)

# the top cell under the name a stepping may give it
renamed = layout.dup()
renamed.top_cell().name = "iommu_slice_a1"
write("renamed_top", renamed)

# a shape on a layer the kit does not name
unknown = layout.dup()
unknown.top_cell().shapes(unknown.layer(63, 0)).insert(db.Box(0, 0, 400, 400))
write("unknown_layer", unknown)

# an sram moved by one row, which has no layout in the file
sram = layout.dup()
memories = [i for i in sram.top_cell().each_inst() if i.cell.name.startswith("fakeram")]
if not memories:
    sys.exit("no sram placed in the top cell")
memories[0].transform(db.Trans(0, round(0.270 / dbu)))
write("sram_moved", sram)
PYTHON
then
    echo "the cases could not be made from $base_a1"
    sed 's/^/        /' "$out/make_cases.log"
    echo "0 passed, 1 failed"
    exit 1
fi
sed 's/^/        /' "$out/make_cases.log"
head -c 1000000 "$base_a1" > "$out/truncated.gds"
echo "not a layout" > "$out/text.gds"

passed=0
failed=0
layers_of() {
    sed -n 's/^DIFF *\([0-9]*\/[0-9]*\) .*/\1/p' "$1" | sort -u | paste -sd, -
}
base_layers_of() {
    sed -n 's/^DIFF *\([0-9]*\/[0-9]*\) .* base .*/\1/p' "$1" | sort -u | paste -sd, -
}
judge() {
    local name=$1 want=$2 status=$3 log=$4 note=$5
    if [ "$status" -eq "$want" ] && [ -z "$note" ]; then
        echo "ok      $name: exit $status, $(grep -m1 '^SUMMARY' "$log" | cut -c1-160)"
        passed=$((passed + 1))
    else
        echo "FAILED  $name: exit $status, expected $want${note:+, $note}"
        grep -v '^\(rule\|metal layers\|via layers\)' "$log" | sed 's/^/        /' | head -30
        failed=$((failed + 1))
    fi
}

# the released pair differs by a change with added cells, so it must fail on its base layers
log=$out/release_pair.log
check --a0 "$base_a0" --a1 "$base_a1" --report "$out/release_pair.report" > "$log" 2>&1
status=$?
note=""
[ -n "$(base_layers_of "$log")" ] || note="no base layer named"
cmp -s "$log" "$out/release_pair.report" || note="${note:+$note, }the report file differs from the output"
judge release_pair 1 $status "$log" "$note"

# the same pair through the stream tool's own flat xor, which must find the same polygon layers
log=$out/release_pair_xor.log
strmxor -n 4 -p 20 "$base_a0" "$base_a1" > "$log" 2>&1
status=$?
reference=$(sed -n 's/^ *\([0-9]*\/[0-9]*\) .*/\1/p' "$log" | sort -u | paste -sd, -)
echo "SUMMARY xor layers ${reference:-none}" >> "$log"
found=$(grep '^DIFF .* xor ' "$out/release_pair.log" | sed -n 's/^DIFF *\([0-9]*\/[0-9]*\) .*/\1/p' | sort -u | paste -sd, -)
note=""
if [ -z "$reference" ] || [ "$reference" != "$found" ]; then
    note="xor layers ${reference:-none}, the check's ${found:-none}"
fi
judge release_pair_xor 1 $status "$log" "$note"

# a copy against itself
log=$out/identical.log
check --a0 "$base_a1" --a1 "$base_a1" --top iommu_slice > "$log" 2>&1
status=$?
note=""
[ -z "$(layers_of "$log")" ] || note="layers reported: $(layers_of "$log")"
judge identical 0 $status "$log" "$note"

log=$out/renamed_top.log
check --a0 "$base_a1" --a1 "$out/renamed_top.gds" --top iommu_slice=iommu_slice_a1 > "$log" 2>&1
status=$?
note=""
[ -z "$(layers_of "$log")" ] || note="layers reported: $(layers_of "$log")"
judge renamed_top 0 $status "$log" "$note"

# copies with a known change, where the layers must be the flat xor's
for case in moved_cell:1 metal_only:0; do
    name=${case%:*}
    log=$out/$name.log
    check --a0 "$base_a1" --a1 "$out/$name.gds" > "$log" 2>&1
    status=$?
    want_layers=$(cat "$out/$name.expected")
    note=""
    [ "$(layers_of "$log")" = "$want_layers" ] || note="layers $(layers_of "$log"), the flat xor's $want_layers"
    if [ "$name" = moved_cell ] && [ -z "$(base_layers_of "$log")" ]; then
        note="${note:+$note, }no base layer named"
    fi
    judge "$name" "${case#*:}" $status "$log" "$note"
done

# failures that name their cause
for case in "missing_base_layer:1:88/0 .*present in A0 only" "missing_metal_layer:1:in one file only (60/2)" \
        "unknown_layer:1:unknown to the kit (63/0)" "sram_moved:1:in one file only: fakeram7_128x64 (2)" \
        "truncated:2:cannot be read" "text:2:not a GDSII stream"; do
    IFS=: read -r name want pattern <<< "$case"
    log=$out/$name.log
    check --a0 "$base_a1" --a1 "$out/$name.gds" > "$log" 2>&1
    status=$?
    note=""
    grep -q -- "$pattern" "$log" || note="no line with '$pattern'"
    judge "$name" "$want" $status "$log" "$note"
done

log=$out/missing_file.log
check --a0 "$base_a1" --a1 "$out/none.gds" > "$log" 2>&1
status=$?
note=""
grep -q "no file" "$log" || note="no line naming the missing file"
judge missing_file 2 $status "$log" "$note"

log=$out/missing_top.log
check --a0 "$base_a1" --a1 "$base_a1" --top iommu_slice_a1 > "$log" 2>&1
status=$?
note=""
grep -q "no cell iommu_slice_a1" "$log" || note="no line naming the missing cell"
judge missing_top 2 $status "$log" "$note"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
