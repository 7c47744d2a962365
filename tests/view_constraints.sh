#!/bin/sh
set -e
views=$1
out=$2
python=${PYTHON:-python3}
mkdir -p "$out"

# functional constraints without the setup budget of res_valid
awk '!done && /^set_output_delay .* -max .*\[get_ports \{res_valid\}\]/ { done = 1; next } { print }' \
    "$views/drava_ss.sdc" > "$out/missing_output_delay.sdc"
if [ "$(wc -l < "$views/drava_ss.sdc")" -ne "$(( $(wc -l < "$out/missing_output_delay.sdc") + 1 ))" ]; then
    echo "view_constraints: no max output delay of res_valid to remove"
    exit 1
fi
if "$python" scripts/check_views.py --views "$views" --sdc "$out/missing_output_delay.sdc" --corner ss --mode func \
        > "$out/missing_output_delay.log" 2>&1; then
    echo "view_constraints: the check passed an output without its max output delay"
    exit 1
fi
grep -q "output res_valid has output delays for \[('fall', 'min'), ('rise', 'min')\] only" "$out/missing_output_delay.log" || {
    echo "view_constraints: the check failed the missing output delay for another reason"
    exit 1
}
echo "view_constraints: the check refused res_valid without its max output delay"

# shift constraints naming a port that the netlist lacks
cp "$views/drava_shift_ff.sdc" "$out/unmatched_port.sdc"
echo "set_false_path -hold -from [get_ports {scan_enable}]" >> "$out/unmatched_port.sdc"
if "$python" scripts/check_views.py --views "$views" --sdc "$out/unmatched_port.sdc" --corner ff --mode shift \
        > "$out/unmatched_port.log" 2>&1; then
    echo "view_constraints: the check passed a get_ports that matches nothing"
    exit 1
fi
grep -q "read_sdc: Warning 366: .* port 'scan_enable' not found" "$out/unmatched_port.log" || {
    echo "view_constraints: the check failed the unmatched port for another reason"
    exit 1
}
echo "view_constraints: the check refused get_ports {scan_enable}"
