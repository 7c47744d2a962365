#!/bin/sh
set -e
placed=$1
out=$2
mkdir -p "$out"

# first sram turned by 90 degrees
awk '!done && /^ *- .* fakeram/ { sub(/\) [A-Z]+ ;/, ") W ;"); done = 1 } { print }' "$placed" > "$out/turned_macro.def"

# the check must refuse it for that reason
if DEF="$out/turned_macro.def" openroad -no_init -exit scripts/check_floorplan.tcl > "$out/turned_macro.log" 2>&1; then
    echo "turned_macro: check_floorplan passed a turned macro"
    exit 1
fi
grep -q "is turned (R90)" "$out/turned_macro.log" || { echo "turned_macro: check_floorplan failed for another reason"; exit 1; }
echo "turned_macro: check_floorplan refused the turned macro"
