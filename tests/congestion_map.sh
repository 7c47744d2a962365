#!/bin/sh
set -e
out=$1
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

# a 10 x 10 um die of 1 um gcells, with two horizontal and two vertical tracks a gcell on m2 and m3 and one on the
# layers above, so that a 5 um tile holds 100 tracks of each direction
gcells="0 1000 2000 3000 4000 5000 6000 7000 8000 9000"
{
    echo "units 1000"
    echo "die 0 0 10000 10000"
    echo "gcell_x $gcells"
    echo "gcell_y $gcells"
    echo "tracks M1 V 2 2 2 2 2 2 2 2 2 2"
    echo "tracks M2 H 2 2 2 2 2 2 2 2 2 2"
    echo "tracks M3 V 2 2 2 2 2 2 2 2 2 2"
    for layer in M4 M6; do echo "tracks $layer H 1 1 1 1 1 1 1 1 1 1"; done
    for layer in M5 M7; do echo "tracks $layer V 1 1 1 1 1 1 1 1 1 1"; done
} > "$out/route.grid"

# net a takes four m2 gcells (its via box overlaps its run), net c ten m4 gcells across both tiles, net b seven m3
# gcells in two overlapping runs and net d one more m3 gcell, so the south-west tile is at 9% and 6%
cat > "$out/good.guide" <<'END'
a
(
0 0 1000 1000 M1
0 0 1000 1000 M2
0 0 4000 1000 M2
)
b
(
1000 0 2000 5000 M3
1000 2000 2000 7000 M3
)
c
(
0 1000 10000 2000 M4
)
d
(
1000 0 2000 1000 M3
)
END
cat > "$out/tiny.lef" <<'END'
MACRO fakeram_tiny
  CLASS BLOCK ;
  SIZE 3.000 BY 2.000 ;
END fakeram_tiny
END
cat > "$out/tiny.def" <<'END'
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_macro fakeram_tiny + FIXED ( 6000 7000 ) FN ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
END DESIGN
END

run() {
    $python scripts/congestion_map.py "$out/$1.guide" "$out/route.grid" --def "$out/tiny.def" --lef "$out/tiny.lef" \
        --png "$out/$1.png" > "$out/$1.log" 2>&1
}
run good || { echo "congestion_map: the script failed on the small guides"; cat "$out/good.log"; exit 1; }
check() {
    grep -Eq "$1" "$2" || { echo "congestion_map: $3"; cat "$2"; exit 1; }
}
check "^0,0,0.000,0.000,5.000,5.000,9,100,9.0,6,100,6.0$" "$out/good.csv" "the south-west tile is wrong"
check "^1,0,5.000,0.000,10.000,5.000,5,100,5.0,0,100,0.0$" "$out/good.csv" "the south-east tile is wrong"
check "^0,1,0.000,5.000,5.000,10.000,0,100,0.0,2,100,2.0$" "$out/good.csv" "the north-west tile is wrong"
check "^peak 9.0% \(horizontal\) in the tile centred at \(2.5, 2.5\) um$" "$out/good.log" "the peak is wrong"
head -c 8 "$out/good.png" | od -c | grep -q "P   N   G" || { echo "congestion_map: no PNG was written"; exit 1; }

# one box line cut short, a box on a layer the grid does not know, and no guides at all
sed 's/^0 1000 10000 2000 M4$/0 1000 10000 M4/' "$out/good.guide" > "$out/corrupted.guide"
sed 's/^1000 0 2000 1000 M3$/1000 0 2000 1000 M12/' "$out/good.guide" > "$out/layer.guide"
: > "$out/empty.guide"
refused() {
    if run "$1"; then
        echo "congestion_map: the script passed $2"; exit 1
    fi
    check "$3" "$out/$1.log" "the script failed on $2 for another reason"
}
refused corrupted "a corrupted guide line" "FAIL .*corrupted.guide:14: cannot parse '0 1000 10000 M4'"
refused layer "an unknown layer" "FAIL .*layer.guide:18: unknown layer M12"
refused empty "an empty guide file" "FAIL .*empty.guide: no guide boxes"
echo "congestion_map: the small guides gave their tiles, and a corrupted line, an unknown layer and an empty file were refused"
