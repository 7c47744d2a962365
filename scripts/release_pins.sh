#!/bin/sh
# pin shapes and die of a final layout against the pins of release 1.2 and its die
set -e
def=$1
pins=$2
out=$3
die="DIEAREA ( 0 0 ) ( 224640 170640 ) ;"
mkdir -p "$out"

python3 scripts/pins_from_def.py "$def" > "$out/pins.tcl"
tail -n +3 "$pins" > "$out/release.txt"
tail -n +3 "$out/pins.tcl" > "$out/layout.txt"
if ! diff "$out/release.txt" "$out/layout.txt" > "$out/pins.diff"; then
    echo "release_pins: pins of $def differ from $pins"
    head -6 "$out/pins.diff"
    exit 1
fi
if ! grep -qxF "$die" "$def"; then
    echo "release_pins: $def does not have the die of release 1.2"
    exit 1
fi
echo "release_pins: the $(grep -c '^    {' "$out/layout.txt") pin shapes and the die of $def are those of release 1.2"
