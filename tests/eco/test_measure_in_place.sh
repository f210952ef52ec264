#!/bin/bash
# the in-place measure must fail on a final layout with a tenth of its cells moved
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
start=build/slice/final/iommu_slice.def
final=build/eco/slice/final/iommu_slice.def
work=build/eco/slice/test
mkdir -p $work

python3 scripts/measure_in_place.py $start $final > $work/good.txt
good=$?
cat $work/good.txt
if [ $good -ne 0 ]; then
    echo "FAIL: the measure fails on the layout of the change"
    exit 1
fi

# every tenth placed standard cell one row up
python3 - $final $work/moved.def <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
count = 0


def move(match):
    global count
    if re.match(r"(FILLER|TAPCELL)", match.group(2)):
        return match.group(0)
    count += 1
    if count % 10:
        return match.group(0)
    return f"{match.group(1)}( {match.group(3)} {int(match.group(4)) + 270} ){match.group(5)}"


head, body, tail = re.split(r"(?ms)(^COMPONENTS.*?^END COMPONENTS)", text, maxsplit=1)
body = re.sub(r"(-\s+\S+\s+(\S+)\s+\+\s+PLACED\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)(\s+\w+)", move, body)
open(sys.argv[2], "w").write(head + body + tail)
PYTHON

python3 scripts/measure_in_place.py $start $work/moved.def > $work/bad.txt
bad=$?
cat $work/bad.txt
if [ $bad -ne 1 ]; then
    echo "FAIL: the measure passes a layout with a tenth of its cells moved"
    exit 1
fi
echo "PASS: the measure passes the change and fails the moved copy"
