#!/bin/sh
set -e
netlist=$1
out=$2
mkdir -p "$out"

# the netlist as it is, with no flop named as clocked off the chains
if python3 scripts/scan_shift.py --netlist "$netlist" --out "$out/off_chain_flop" --scan-log none \
        --simulator false > "$out/off_chain_flop.log" 2>&1; then
    echo "off_chain_flop: the scan check passed a clocked flop off the chains that nobody named"
    exit 1
fi
grep -q "is clocked, has scan enable tied low and is not named" "$out/off_chain_flop.log" || {
    echo "off_chain_flop: the scan check failed for another reason"; tail -3 "$out/off_chain_flop.log"; exit 1; }
echo "off_chain_flop: the scan check refused a clocked flop off the chains that was not named"
