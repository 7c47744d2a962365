#!/bin/sh
set -e
views=$1
run=$2
out=$3
rm -rf "$out"
mkdir -p "$out"
test -s "$run/report.txt" || { echo "harness inputs: no harness report in $run"; exit 1; }

# a copy of the views without one file, or with one file changed, and a run folder of its own
views_without() {
    copy=$out/$1/views
    mkdir -p "$copy" "$out/$1/run/logs"
    for file in "$views"/*; do
        ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$copy/"
    done
    rm -f "$copy/$2"
    cp "$run/harness.v" "$run/clock_wires.txt" "$out/$1/run/"
    cp -r "$run/alone_func_ff" "$run/flat_func_ff" "$out/$1/run/"
}

# one session that must fail with the message given, timed as the harness times it: scan shift by the layout tool,
# the rest by OpenSTA
refused() {
    case=$1
    expected=$2
    timer=$STA
    [ "$3" = shift ] && timer=$PNR
    shift 3
    if env HARNESS_VIEWS="$out/$case/views" HARNESS_RUN="$out/$case/run" HARNESS_OUT="$out/$case/run/session" \
        "$@" $timer scripts/harness.tcl > "$out/$case/session.log" 2>&1; then
        echo "harness inputs: $case passed"
        exit 1
    fi
    grep -q "$expected" "$out/$case/session.log" || {
        echo "harness inputs: $case failed for another reason"; grep -E 'Error|ERROR' "$out/$case/session.log"; exit 1; }
    echo "harness inputs: $case refused"
}

# the parasitics of the fast corner missing
views_without missing_spef drava_ff.spef
refused missing_spef "drava_ff.spef is missing" func HARNESS_KIND=flat HARNESS_MODE=func HARNESS_CORNER=FF

# the fast scan shift model missing
views_without missing_liberty drava_shift_ff.lib
refused missing_liberty "drava_shift_ff.lib is missing" shift HARNESS_KIND=model HARNESS_MODE=shift HARNESS_CORNER=FF

# one instance of the netlist on a cell that no library holds
views_without unlinked drava.v
awk '!done && /^ BUFx2_ASAP7_75t_R / { sub(/BUFx2_ASAP7_75t_R/, "BUFx2_ASAP7_75t_Q"); done = 1 } { print }' \
    "$views/drava.v" > "$out/unlinked/views/drava.v"
refused unlinked "without a library cell\|BUFx2_ASAP7_75t_Q" func HARNESS_KIND=alone HARNESS_MODE=func HARNESS_CORNER=FF

# a SPEF that lacks one net with loads
views_without partial_spef drava_ff.spef
awk 'skip && /^\*END/ { skip = 0; next } skip { next }
     !done && /^\*D_NET / { count++ } !done && /^\*D_NET / && count == 1000 { skip = 1; done = 1; next } { print }' \
    "$views/drava_ff.spef" > "$out/partial_spef/views/drava_ff.spef"
refused partial_spef "drives loads without parasitics" func HARNESS_KIND=alone HARNESS_MODE=func HARNESS_CORNER=FF

# reports of the harness with a line that the report cannot read, and with a session's summary missing
mkdir -p "$out/unread_line" "$out/missing_summary"
cp -r "$run"/. "$out/unread_line/"
echo "u_drava_0/some_pin 1.0" >> "$out/unread_line/flat_func_ff/internal_hold.txt"
if $PYTHON scripts/harness_report.py "$out/unread_line" --level check > "$out/unread_line.log" 2>&1; then
    echo "harness inputs: a report with an unread line passed"
    exit 1
fi
grep -q "unread line" "$out/unread_line.log" || { echo "harness inputs: an unread line failed for another reason"; exit 1; }
echo "harness inputs: unread_line refused"
cp -r "$run"/. "$out/missing_summary/"
rm "$out/missing_summary/model_shift_ss/summary.txt"
if $PYTHON scripts/harness_report.py "$out/missing_summary" --level check > "$out/missing_summary.log" 2>&1; then
    echo "harness inputs: a run without a session's summary passed"
    exit 1
fi
grep -q "summary.txt" "$out/missing_summary.log" || { echo "harness inputs: a missing summary failed for another reason"; exit 1; }
echo "harness inputs: missing_summary refused"

# a port that the block alone times and the harness leaves untimed
mkdir -p "$out/untimed_port"
cp -r "$run"/. "$out/untimed_port/"
sed -i 's/^\(u0_res_ready input\) .*/\1 INF INF/' "$out/untimed_port/flat_func_ff/ports.txt"
grep -q '^u0_res_ready input INF INF$' "$out/untimed_port/flat_func_ff/ports.txt" || {
    echo "harness inputs: no port res_ready to leave untimed"; exit 1; }
if $PYTHON scripts/harness_report.py "$out/untimed_port" --level check > "$out/untimed_port.log" 2>&1; then
    echo "harness inputs: a port left untimed passed"
    exit 1
fi
grep -q "res_ready: setup timed in only one of flat and alone" "$out/untimed_port.log" || {
    echo "harness inputs: an untimed port failed for another reason"; exit 1; }
echo "harness inputs: untimed_port refused"
