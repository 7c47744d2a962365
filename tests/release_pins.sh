#!/bin/sh
# the pin check must refuse a layout with one pin moved by one database unit and one with another die
set -e
def=$1
pins=$2
width=$3
height=$4
out=$5
mkdir -p "$out"

awk '/^    - job_valid \+ NET/ { inside = 1 } inside && /PLACED/ && !done { $4 = $4 + 1; done = 1 } { print }' \
    "$def" > "$out/moved_pin.def"
if sh scripts/release_pins.sh "$out/moved_pin.def" "$pins" "$width" "$height" "$out/moved_pin" > "$out/moved_pin.log" 2>&1
then
    echo "release_pins: a moved pin passed"
    exit 1
fi
grep -q "job_valid" "$out/moved_pin/pins.diff" || { echo "release_pins: a moved pin failed for another reason"; exit 1; }

sed "s/^DIEAREA ( 0 0 ) ( $width $height ) ;\$/DIEAREA ( 0 0 ) ( $width $((height + 432)) ) ;/" "$def" > "$out/die.def"
if sh scripts/release_pins.sh "$out/die.def" "$pins" "$width" "$height" "$out/die" > "$out/die.log" 2>&1; then
    echo "release_pins: another die passed"
    exit 1
fi
grep -q "does not have the die" "$out/die.log" || { echo "release_pins: another die failed for another reason"; exit 1; }
echo "release_pins: a moved pin and another die were refused"
