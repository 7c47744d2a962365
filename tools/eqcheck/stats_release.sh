#!/bin/sh
set -e
build=$1
release=$2
eco_rtl=$3
control=${4:+$(realpath "$4")}
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=$kit/lib/NLDM
tools=$(realpath tools/eqcheck)

if ! git cat-file -e "$release^{commit}" 2> /dev/null; then
    echo "stats_release.sh: release commit $release is not in this repository" >&2
    exit 1
fi
if [ ! -f "$eco_rtl/drava_regs.v" ]; then
    echo "stats_release.sh: no release 1.1 rtl in $eco_rtl, make eco-source first" >&2
    exit 1
fi

# the checker refuses paths through links and inputs in its own folder
work=$(realpath "$build")/stats_release${control:+_control}
rm -rf "$work"
mkdir -p "$work/in" "$work/release" "$work/eco"

# release rtl from the repository, and the copy with the statistics
git archive "$release" rtl | tar -x -C "$work/release"
cp -r "$eco_rtl" "$work/eco/rtl"
if [ -n "$control" ]; then
    patch -p1 --forward --batch --quiet -d "$work/eco" < "$control"
fi

# the register file of the copy sees accesses to 0x010 to 0x017 at 0x018 to 0x01f, unmapped in both releases
top=$work/eco/rtl/drava.v
cp "$top" "$work/drava_eco.v"
sed -i '/drava_regs u_regs (/,/);/ s/\.request_address (request_address),/.request_address (request_address | {8'"'"'d0, request_address[11:3] == 9'"'"'h002, 3'"'"'d0}),/' "$top"
if [ "$(diff "$work/drava_eco.v" "$top" | grep -c '^>')" != 1 ]; then
    echo "stats_release.sh: the address of the register file is not found once in $top" >&2
    exit 1
fi

# modules outside the register file, the fetch and the top are boxes, so their files must be alike in both
open="drava.v drava_regs.v drava_col_store.v drava_ahb_slave.v drava_reset_sync.v drava_sync.v drava_sram_256x34.v"
for file in $(cd "$work/release/rtl" && ls *.v) $(cd "$work/eco/rtl" && ls *.v); do
    if ! cmp -s "$work/release/rtl/$file" "$work/eco/rtl/$file"; then
        case " $open " in
            *" $file "*) ;;
            *) echo "stats_release.sh: $file differs, but its module is a box of the proof" >&2; exit 1 ;;
        esac
    fi
done

. "$tools/liberty.sh"
boxes="--blackbox drava_predictor --blackbox drava_builder --blackbox drava_scaler"

# both designs read alike and lowered to gates
for design in release eco; do
    gatesyn ref --top drava $lib_flags $boxes --findings "$work/${design}_findings.txt" \
        -o "$work/${design}_words.v" "$work/$design"/rtl/*.v > "$work/${design}_ref.log" 2>&1
    yosys -q -l "$work/${design}_gates.log" -p "read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
        $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $libs/fakeram_256x128.lib $libs/fakeram7_256x34.lib; \
        read_verilog -lib $work/${design}_words.v.boxes; read_verilog -icells $work/${design}_words.v; \
        hierarchy -top drava; proc; techmap; setundef -zero; opt_clean; \
        write_verilog -noattr -noexpr $work/in/$design.v"
    cp "$work/${design}_words.v.boxes" "$work/in/$design.v.boxes"
done

sed "s|@LIBERTY@|$quoted|" "$tools/stats_job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
