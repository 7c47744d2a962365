#!/bin/sh
set -e
out=$1
rm -rf "$out/good" "$out/good_excerpts" "$out/bad" "$out/bad_excerpts"
mkdir -p "$out/good/timing/func/SS" "$out/good_excerpts"

# path: start launch end capture group type slack
path() {
    cat <<EOF
Startpoint: $1
            (rising edge-triggered flip-flop clocked by $2)
Endpoint: $3
          (rising edge-triggered flip-flop clocked by $4)
Path Group: $5
Path Type: $6

  Delay    Time   Description
---------------------------------------------------------
 0.0000  0.0000   clock $2 (rise edge)
 0.1000  0.1000 ^ $1/CLK (DFFHQNx1_ASAP7_75t_L)
 0.8000  0.9000 v $3/D (DFFHQNx1_ASAP7_75t_L)
         0.9000   data arrival time

 1.0000  1.0000   clock $4 (rise edge)
         0.9500   data required time
---------------------------------------------------------
         0.9500   data required time
        -0.9000   data arrival time
---------------------------------------------------------
         $7   slack (MET)


EOF
}

# three setup paths out of slack order, two clock groups
{
    path u_ahb.address_reg hclk u_regs.rdata_reg clk clk max 0.0525
    path u_lane.tap_reg clk u_lane.sum_reg clk clk max 0.0464
    path u_lane.tap_reg clk u_lane.carry_reg clk clk max 0.0700
} > "$out/good/timing/func/SS/setup.rpt"
path u_lane.sum_reg clk u_lane.tap_reg clk clk min 0.0300 > "$out/good/timing/func/SS/hold.rpt"
echo stale > "$out/good_excerpts/worst_setup_func_tt.txt"

python3 scripts/timing_excerpts.py --run "$out/good" --out "$out/good_excerpts" > "$out/good.log" 2>&1 || {
    echo "timing_excerpts: the script failed on good reports"; tail -3 "$out/good.log"; exit 1; }
grep -q "^Endpoint: u_lane.sum_reg$" "$out/good_excerpts/worst_setup_func_ss.txt" || {
    echo "timing_excerpts: the worst setup path is not the 0.0464 clk to clk path"; exit 1; }
grep -q "0.0464   slack (MET)" "$out/good_excerpts/worst_setup_func_ss_clk_to_clk.txt" || {
    echo "timing_excerpts: the clk to clk excerpt is not its worst path"; exit 1; }
for name in worst_setup_func_ss_hclk_to_clk worst_hold_func_ss worst_hold_func_ss_clk_to_clk summary; do
    test -f "$out/good_excerpts/$name.txt" || { echo "timing_excerpts: $name.txt was not written"; exit 1; }
done
if test -e "$out/good_excerpts/worst_setup_func_tt.txt"; then
    echo "timing_excerpts: a stale excerpt was left in place"; exit 1
fi

# the same reports with one slack line cut out
mkdir -p "$out/bad"
cp -r "$out/good/timing" "$out/bad/"
grep -v "0.0464   slack" "$out/good/timing/func/SS/setup.rpt" > "$out/bad/timing/func/SS/setup.rpt"
if python3 scripts/timing_excerpts.py --run "$out/bad" --out "$out/bad_excerpts" > "$out/bad.log" 2>&1; then
    echo "timing_excerpts: the script passed a path with no slack line"
    exit 1
fi
grep -q "has no slack line" "$out/bad.log" || {
    echo "timing_excerpts: the script failed for another reason"; tail -3 "$out/bad.log"; exit 1; }
if test -e "$out/bad_excerpts"; then
    echo "timing_excerpts: the failed run wrote excerpts"; exit 1
fi
echo "timing_excerpts: the worst path and both clock groups were cut, and a path with no slack line was refused"
