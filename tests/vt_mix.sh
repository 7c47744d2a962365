#!/bin/sh
set -e
out=$1
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

# an slvt inverter into a register of a generate block, and a hold buffer from it to an output
netlist() {
    cat <<END
module three (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 wire q;
 INVx1_ASAP7_75t_SL _001_ (.A(a),
    .Y(n1));
 $1 \\u_core.g_lane[0].state\$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(q));
 BUFx2_ASAP7_75t_R hold1 (.A(q),
    .Y(y));
endmodule
END
}

netlist DFFHQNx1_ASAP7_75t_L > "$out/good.v"
$python scripts/vt_mix.py "$out/good.v" > "$out/good.log" 2>&1 || {
    echo "vt_mix: the script failed on the three-cell netlist"; tail -3 "$out/good.log"; exit 1; }
check() {
    grep -Eq "$1" "$out/good.log" || { echo "vt_mix: $2"; cat "$out/good.log"; exit 1; }
}
check "^u_core +2 +0 +1 +1 +50\.0 +0\.3$" "the inverter and register are not both in u_core"
check "^ports +1 +1 +0 +0 +0\.0 +0\.1$" "the buffer to the output is not counted under ports"
check "^total +3 +1 +1 +1 +33\.3 +0\.4$" "the total row is wrong"
check "^hold buffers \(names starting with hold\): 1, 1 BUFx2_ASAP7_75t_R$" "the hold buffer is not counted"
check "^SLVT 1 of 3 standard cells, 33\.3%$" "the last line is wrong"

# the same netlist with a master that no library holds, and with a line that is not verilog
netlist DFFHQNx1_ASAP7_75t_XL > "$out/unknown.v"
if $python scripts/vt_mix.py "$out/unknown.v" > "$out/unknown.log" 2>&1; then
    echo "vt_mix: the script passed an unknown master"; exit 1
fi
grep -q "FAIL .*master DFFHQNx1_ASAP7_75t_XL .* is in no liberty file" "$out/unknown.log" || {
    echo "vt_mix: the script failed on the unknown master for another reason"; cat "$out/unknown.log"; exit 1; }
netlist DFFHQNx1_ASAP7_75t_L | sed 's/^ wire q;/ wire q;\n always @(posedge clk) q <= a;/' > "$out/unparsed.v"
if $python scripts/vt_mix.py "$out/unparsed.v" > "$out/unparsed.log" 2>&1; then
    echo "vt_mix: the script passed a line it cannot parse"; exit 1
fi
grep -q "FAIL .*unparsed.v line 7: " "$out/unparsed.log" || {
    echo "vt_mix: the script failed on the unparsed line for another reason"; cat "$out/unparsed.log"; exit 1; }
echo "vt_mix: the three-cell netlist gave its table, and an unknown master and an unparsed line were refused"
