#!/bin/sh
# pin shapes and die of a final layout against the pins and die of the released layout that the level takes its place of
set -e
def=$1
pins=$2
width=$3
height=$4
out=$5
die="DIEAREA ( 0 0 ) ( $width $height ) ;"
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
    echo "release_pins: $def does not have the die $width x $height"
    exit 1
fi
echo "release_pins: the $(grep -c '^    {' "$out/layout.txt") pin shapes of $def are those of $pins, and its die is $width x $height"
