#!/bin/sh
set -e
build=$1
patch_file=$(realpath "$2")
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libs=$kit/lib/NLDM
tools=$(realpath tools/eqcheck)

# the checker refuses paths through links and inputs in its own folder
work=$(realpath "$build")/mutant
rm -rf "$work"
mkdir -p "$work/in/hints"

# original and mutated copies of the rtl
for design in original mutant; do
    mkdir -p "$work/$design"
    cp -r rtl "$work/$design/"
done
patch -p1 --forward --batch --quiet -d "$work/mutant" < "$patch_file"
if diff -rq rtl "$work/mutant/rtl" > /dev/null; then
    echo "mutant.sh: $2 changes nothing in rtl/" >&2
    exit 1
fi

# the original bank becomes the proof model in both copies
for design in original mutant; do
    store=$work/$design/rtl/drava_window_store.v
    sed -i 's/^\( *\)drava_sram_256x128 u_original_sram (/\1drava_original_bank u_original_sram (/' "$store"
    if [ "$(grep -c '^ *drava_original_bank u_original_sram (' "$store")" != 1 ]; then
        echo "mutant.sh: no original bank in $store" >&2
        exit 1
    fi
done

. "$tools/liberty.sh"
boxes="--blackbox drava_hfilter --blackbox drava_vfilter --blackbox drava_shuffle --blackbox drava_cost"
renames=$(python3 "$tools/mutant_hints.py" renames)

# both designs read alike, lowered to gates, the mutant's registers that may differ renamed
for design in original mutant; do
    gatesyn ref --top drava_predictor $lib_flags $boxes --findings "$work/${design}_findings.txt" \
        -o "$work/${design}_words.v" "$work/$design"/rtl/*.v "$tools/original_bank.v" > "$work/${design}_ref.log" 2>&1
    rename=""
    if [ $design = mutant ]; then
        rename="cd drava_predictor; $renames cd;"
    fi
    yosys -q -l "$work/${design}_gates.log" -p "read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
        $libs/fakeram_256x128.lib $libs/fakeram7_256x34.lib; read_verilog -lib $work/${design}_words.v.boxes; \
        read_verilog -icells $work/${design}_words.v; hierarchy -top drava_predictor; proc; techmap; \
        setundef -zero; opt_clean; $rename write_verilog -noattr -noexpr $work/${design}_gates.v"
    python3 "$tools/lane_enable.py" "$work/${design}_gates.v" "$work/in/$design.v"
    cp "$work/${design}_words.v.boxes" "$work/in/$design.v.boxes"
done
python3 "$tools/mutant_hints.py" hints "$work/in/hints/hints.lec"

sed "s|@LIBERTY@|$quoted|" "$tools/mutant_job.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
