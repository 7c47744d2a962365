#!/bin/sh
set -e
netlist=$1
out=$2
mkdir -p "$out"

# a reset synchronizer flop renamed out of the scan keep-out
sed 's/u_reset_sync\.u_stage2/u_regs.unscanned/g' "$netlist" > "$out/unscanned_flop.v"
grep -q 'u_regs\.unscanned' "$out/unscanned_flop.v" || { echo "unscanned_flop: no reset synchronizer flop in $netlist"; exit 1; }

# the scan check must refuse it for that reason, before it simulates
if python3 scripts/scan_shift.py --netlist "$out/unscanned_flop.v" --out "$out/unscanned_flop" --scan-log none \
        --simulator false > "$out/unscanned_flop.log" 2>&1; then
    echo "unscanned_flop: the scan check passed a flop without scan"
    exit 1
fi
grep -q "u_regs.unscanned has no scan" "$out/unscanned_flop.log" || { echo "unscanned_flop: the scan check failed for another reason"; tail -3 "$out/unscanned_flop.log"; exit 1; }
echo "unscanned_flop: the scan check refused a flop without scan"
