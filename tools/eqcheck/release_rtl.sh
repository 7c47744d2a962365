#!/bin/sh
set -e
build=$1
release=$2
reference=$3
candidate=$4
control=${5:+$(realpath "$5")}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=$kit/lib/NLDM
tools=$(realpath tools/eqcheck)
exception=$tools/release_$release.sed

if [ ! -f "$exception" ]; then
    echo "release_rtl.sh: no exception for release $release in tools/eqcheck" >&2
    exit 1
fi
if [ ! -d "$reference" ] && ! git cat-file -e "$reference^{commit}" 2> /dev/null; then
    echo "release_rtl.sh: reference $reference is neither a folder nor a commit of this repository" >&2
    exit 1
fi
if [ ! -f "$candidate/drava_regs.v" ] || { [ -d "$reference" ] && [ ! -f "$reference/drava_regs.v" ]; }; then
    echo "release_rtl.sh: no rtl in $candidate or $reference, make eco-source first" >&2
    exit 1
fi

# the checker refuses paths through links and inputs in its own folder
work=$(realpath "$build")/release_$release${control:+_control}
rm -rf "$work"
mkdir -p "$work/in" "$work/reference" "$work/candidate" "$work/unexcepted"

# reference rtl from a folder or from the repository, and the candidate with the control
if [ -d "$reference" ]; then
    cp -r "$reference" "$work/reference/rtl"
else
    git archive "$reference" rtl | tar -x -C "$work/reference"
fi
cp -r "$candidate" "$work/candidate/rtl"
if [ -n "$control" ]; then
    patch -p1 --forward --batch --quiet -d "$work/candidate" < "$control"
fi

# the exception edits exactly one line of the candidate for each of its commands
cp -r "$work/candidate/rtl" "$work/unexcepted/rtl"
sed -i -f "$exception" "$work/candidate/rtl"/*.v
excepted=$(grep -cv '^[[:space:]]*\(#.*\)\?$' "$exception" || true)
if [ "$(diff -r "$work/unexcepted/rtl" "$work/candidate/rtl" | grep -c '^>')" != $excepted ]; then
    echo "release_rtl.sh: the exception of release $release does not change exactly $excepted lines of $candidate" >&2
    exit 1
fi

# modules outside the register file, the fetch and the top are boxes, so their files must be alike in both
open="drava.v drava_regs.v drava_col_store.v drava_ahb_slave.v drava_reset_sync.v drava_sync.v drava_sram_256x34.v"
for file in $(cd "$work/reference/rtl" && ls *.v) $(cd "$work/candidate/rtl" && ls *.v); do
    if ! cmp -s "$work/reference/rtl/$file" "$work/candidate/rtl/$file"; then
        case " $open " in
            *" $file "*) ;;
            *) echo "release_rtl.sh: $file differs, but its module is a box of the proof" >&2; exit 1 ;;
        esac
    fi
done

. "$tools/liberty.sh"
boxes="--blackbox drava_predictor --blackbox drava_builder --blackbox drava_scaler"

# both designs read alike and lowered to gates
for design in reference candidate; do
    gatesyn ref --top drava $lib_flags $boxes --findings "$work/${design}_findings.txt" \
        -o "$work/${design}_words.v" "$work/$design"/rtl/*.v > "$work/${design}_ref.log" 2>&1
    yosys -q -l "$work/${design}_gates.log" -p "read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
        $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $libs/fakeram_256x128.lib $libs/fakeram7_256x34.lib; \
        read_verilog -lib $work/${design}_words.v.boxes; read_verilog -icells $work/${design}_words.v; \
        hierarchy -top drava; proc; techmap; setundef -zero; opt_clean; \
        write_verilog -noattr -noexpr $work/in/$design.v"
    cp "$work/${design}_words.v.boxes" "$work/in/$design.v.boxes"
done

sed "s|@LIBERTY@|$quoted|" "$tools/release_job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
