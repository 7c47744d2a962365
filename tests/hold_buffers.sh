#!/bin/sh
set -e
out=$1
python=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

# three scan flops, one of them on hclk and one behind a clock gate, an sram and eight hold buffers: two from
# scan_in, one between neighbours of the chain, one through an inverter, one each into the hclk flop, the sram and
# an output, and one into both a flop and an output
cat > "$out/good.v" <<'END'
module tiny (clk,
    hclk,
    scan_en,
    scan_in,
    enable,
    q,
    y);
 input clk;
 input hclk;
 input scan_en;
 input scan_in;
 input enable;
 output q;
 output y;
 wire clknet;
 wire gclk;
 wire q0;
 wire q1;
 wire q2;
 wire h1;
 wire si0;
 wire si1;
 wire h4;
 wire d0;
 wire dh;
 wire we;

 BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clk),
    .Y(clknet));
 ICGx4_ASAP7_75t_L \u_gate.u_icg  (.ENA(enable),
    .SE(scan_en),
    .CLK(clknet),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_L \first$_DFF_P_  (.CLK(clknet),
    .D(d0),
    .SE(scan_en),
    .SI(si0),
    .QN(q0));
 SDFHx1_ASAP7_75t_L \second$_DFF_P_  (.CLK(gclk),
    .D(q),
    .SE(scan_en),
    .SI(si1),
    .QN(q1));
 SDFHx1_ASAP7_75t_L \fabric$_DFF_P_  (.CLK(hclk),
    .D(dh),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 fakeram7_256x34 \u_store.u_macro  (.clk(clk),
    .we_in(we));
 BUFx2_ASAP7_75t_R hold1 (.A(scan_in),
    .Y(h1));
 BUFx2_ASAP7_75t_R hold2 (.A(h1),
    .Y(si0));
 BUFx2_ASAP7_75t_R hold3 (.A(q0),
    .Y(si1));
 BUFx2_ASAP7_75t_R hold4 (.A(q1),
    .Y(h4));
 INVx1_ASAP7_75t_L _001_ (.A(h4),
    .Y(d0));
 BUFx2_ASAP7_75t_R hold5 (.A(q0),
    .Y(dh));
 BUFx2_ASAP7_75t_R hold6 (.A(q2),
    .Y(we));
 BUFx2_ASAP7_75t_R hold7 (.A(q2),
    .Y(y));
 BUFx2_ASAP7_75t_R hold8 (.A(q0),
    .Y(q));
endmodule
END
$python scripts/hold_buffers.py "$out/good.v" > "$out/good.log" 2>&1 || {
    echo "hold_buffers: the script failed on the small netlist"; tail -3 "$out/good.log"; exit 1; }
check() {
    grep -Eq "$1" "$out/good.log" || { echo "hold_buffers: $2"; cat "$out/good.log"; exit 1; }
}
check "^3 registers, 2 on clk, 1 on hclk, 0 on neither$" "the clocks of the flops were not traced to their ports"
check "^scan_clk +3 +0 +2 " "the three buffers into scan inputs are not counted"
check "^data_clk +1 +1 +1 " "the buffer through the inverter is not counted"
check "^data_hclk +1 +0 +1 " "the buffer into the hclk flop is not counted"
check "^sram +1 +0 +1 " "the buffer into the sram is not counted"
check "^output +1 +0 +1 " "the buffer into the output is not counted"
check "^mixed +1 +0 +2 " "the buffer into a flop and an output is not mixed"
check "^other +0 +0 +0 " "a buffer was left unclassified"
check "^total +8 +1 +8$" "the total row is wrong"
check "^behind input ports: 2 buffers, scan_in 2$" "the two buffers behind scan_in are not counted"

# one hold buffer driving a net that goes nowhere
sed '/ hold6 /{n;s/\.Y(we)/.Y(nowhere)/;}' "$out/good.v" > "$out/dangling.v"
if $python scripts/hold_buffers.py "$out/dangling.v" > "$out/dangling.log" 2>&1; then
    echo "hold_buffers: the script passed a hold buffer that reaches no endpoint"; exit 1
fi
grep -q "FAIL 1 of 8 hold buffers reach no endpoint (hold6)" "$out/dangling.log" || {
    echo "hold_buffers: the script failed on the dangling buffer for another reason"; cat "$out/dangling.log"; exit 1; }

# the same netlist cut in the middle of an instance
head -n 53 "$out/good.v" > "$out/truncated.v"
if $python scripts/hold_buffers.py "$out/truncated.v" > "$out/truncated.log" 2>&1; then
    echo "hold_buffers: the script passed a truncated netlist"; exit 1
fi
grep -q "FAIL .*truncated.v line 53: instance hold2 is not closed before the end" "$out/truncated.log" || {
    echo "hold_buffers: the script failed on the truncated netlist for another reason"; cat "$out/truncated.log"; exit 1; }
echo "hold_buffers: the small netlist gave its table, and a dangling buffer and a truncated netlist were refused"
