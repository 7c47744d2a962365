#!/bin/sh
set -e
placed=$1
out=$2
mkdir -p "$out"

# the spares as the clock-tree stage adds them pass
if ! DEF="$placed" REPORT="$out/good.txt" openroad -no_init -exit tests/spare_report.tcl > "$out/good.log" 2>&1; then
    echo "spare_report: the spare check refused the spares as added"
    tail -3 "$out/good.log"
    exit 1
fi

# one nand2 of the first group swapped for another drive must be refused for its mix
if DEF="$placed" REPORT="$out/broken.txt" BREAK=1 openroad -no_init -exit tests/spare_report.tcl > "$out/broken.log" 2>&1; then
    echo "spare_report: the spare check passed a group with a changed cell"
    exit 1
fi
grep -q "spares: spare_g00 holds" "$out/broken.log" || { echo "spare_report: the spare check failed for another reason"; tail -3 "$out/broken.log"; exit 1; }
echo "spare_report: the spare check passed the spares as added and refused a group with a changed cell"
