#!/bin/sh
set -e
placed=$1
out=$2
mkdir -p "$out"

# one bit of the job bus moved into the collocated bus
awk '
    FNR == NR {
        if ($2 == "col_data[44]") { inside = 1 }
        else if ($1 == "-") { inside = 0 }
        if (inside && $0 ~ /PLACED/) { target = $0; sub(/.*PLACED /, "", target); inside = 0 }
        next
    }
    $2 == "job_data[7]" { moving = 1 }
    $1 == "-" && $2 != "job_data[7]" { moving = 0 }
    moving && /PLACED/ { sub(/PLACED .*/, "PLACED " target) }
    { print }
' "$placed" "$placed" > "$out/split_bus.def"
cmp -s "$placed" "$out/split_bus.def" && { echo "split_bus: the bad input equals the layout"; exit 1; }

# the check must refuse it for that reason
if DEF="$out/split_bus.def" openroad -no_init -exit scripts/check_floorplan.tcl > "$out/split_bus.log" 2>&1; then
    echo "split_bus: check_floorplan passed a split bus"
    exit 1
fi
grep -q "FAIL west col_valid: .*split by job_data\\[7\\]" "$out/split_bus.log" || { echo "split_bus: check_floorplan failed for another reason"; exit 1; }
echo "split_bus: check_floorplan refused the split bus"
