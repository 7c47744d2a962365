#!/bin/sh
set -e
flow_build=$1
stage=$2
shift 2
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=$kit/lib/NLDM

# the checker refuses paths through links and inputs in its own folder
work=$(realpath "$flow_build")/eqcheck/$stage
rm -rf "$work"
mkdir -p "$work/in"

. tools/eqcheck/liberty.sh

# reference without the scan outputs, at the build's lane count
gatesyn ref --top drava ${DRAVA_LANES:+-D DRAVA_LANES=$DRAVA_LANES} ${DRAVA_LOW_POWER:+-D DRAVA_LOW_POWER} $lib_flags --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" "$@"

# layout's netlist without the scan outputs
EQUIVALENCE_LAYOUT="$flow_build/$stage.odb" EQUIVALENCE_NETLIST="$work/in/layout.v" \
    laypnr -exit -log "$work/netlist.log" tools/eqcheck/netlist.tcl
cp -r "$(realpath "${EQUIVALENCE_STAGES:-$flow_build/synth/stages}")" "$work/in/stages"

# a flop that a metal-only fix took from the spares keeps its spare name in the layout, and takes the name of its rtl
# register in the proof's copy of the netlist, so that the checker pairs the two (EQUIVALENCE_RENAME="cell=register")
for pair in ${EQUIVALENCE_RENAME:-}; do
    cell=${pair%%=*}
    register=${pair#*=}
    grep -q " $cell " "$work/in/layout.v" || { echo "prove.sh: no cell $cell in the layout's netlist" >&2; exit 1; }
    sed -i "s| $cell | \\\\$register |" "$work/in/layout.v"
done

sed "s|@LIBERTY@|$quoted|" tools/eqcheck/job.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
