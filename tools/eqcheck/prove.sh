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

liberty=""
for vt in RVT LVT; do
    for file in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        liberty="$liberty $libs/asap7sc7p5t_$file"
    done
done
liberty="$liberty $libs/fakeram_256x128.lib $libs/fakeram7_256x34.lib"

# reference without the scan outputs
lib_flags=""
for file in $liberty; do
    lib_flags="$lib_flags --lib $file"
done
gatesyn ref --top drava $lib_flags --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/reference.v" "$@"

# layout's netlist without the scan outputs
EQUIVALENCE_LAYOUT="$flow_build/$stage.odb" EQUIVALENCE_NETLIST="$work/in/layout.v" \
    laypnr -exit -log "$work/netlist.log" tools/eqcheck/netlist.tcl
cp -r "$(realpath "$flow_build")/synth/stages" "$work/in/stages"

quoted=$(for file in $liberty; do printf "'%s', " "$file"; done | sed 's/, $//')
sed "s|@LIBERTY@|$quoted|" tools/eqcheck/job.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
