#!/bin/sh
set -e
reference=$1
out=$2
mkdir -p "$out"

# the abstract against itself
python3 scripts/compare_lef.py "$reference" "$reference" > "$out/same.log" 2>&1 || {
    echo "compare_lef: an abstract differs from itself"; tail -3 "$out/same.log"; exit 1; }
grep -q "byte-identical" "$out/same.log" || { echo "compare_lef: an abstract is not byte-identical to itself"; exit 1; }

# one pin shape moved by one track
awk '/^  PIN job_valid$/ { inside = 1 } inside && /RECT/ && !done { $2 = $2 + 0.32; $4 = $4 + 0.32; done = 1 } { print }' \
    "$reference" > "$out/moved_pin.lef"
if python3 scripts/compare_lef.py "$reference" "$out/moved_pin.lef" > "$out/moved_pin.log" 2>&1; then
    echo "compare_lef: a moved pin passed"
    exit 1
fi
grep -q "pin job_valid differs" "$out/moved_pin.log" || { echo "compare_lef: a moved pin failed for another reason"; exit 1; }

# two pins in the other order
awk '/^  PIN job_valid$/ { hold = 1 } hold { held = held $0 "\n"; if ($0 == "  END job_valid") { hold = 0; swap = 1 }; next }
     swap && /^  END / { print; printf "%s", held; swap = 0; next } { print }' "$reference" > "$out/pin_order.lef"
if python3 scripts/compare_lef.py "$reference" "$out/pin_order.lef" > "$out/pin_order.log" 2>&1; then
    echo "compare_lef: a changed pin order passed"
    exit 1
fi
grep -q "pin order differs" "$out/pin_order.log" || { echo "compare_lef: a changed pin order failed for another reason"; exit 1; }
echo "compare_lef: an abstract equals itself, and a moved pin and a changed pin order were refused"
