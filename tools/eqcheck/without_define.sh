#!/bin/sh
set -e
define=$1
source=$2
out=$3

if [ -z "$define" ] || [ ! -f "$source/drava.v" ]; then
    echo "without_define.sh: usage: without_define.sh DEFINE rtl-folder out-folder" >&2
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"

for file in "$source"/*.v; do
    name=$(basename "$file")
    awk -v define="$define" '
        BEGIN { depth = 0; keep = 1 }
        $1 == "`ifdef" && $2 == define && depth == 0 { depth = 1; keep = 0; next }
        depth > 0 && ($1 == "`ifdef" || $1 == "`ifndef") { depth++ }
        depth == 1 && $1 == "`else" { keep = 1; next }
        depth == 1 && $1 == "`endif" { depth = 0; keep = 1; next }
        depth > 1 && $1 == "`endif" { depth-- }
        keep { print }
    ' "$file" > "$out/$name"

    if grep -q "$define" "$out/$name"; then
        echo "without_define.sh: $name still names $define, which the copy cannot drop" >&2
        exit 1
    fi

    # the copy must read as the source does without the define, blank lines aside
    for copy in source copy; do
        if [ $copy = source ]; then input=$file; else input=$out/$name; fi
        if ! gatesyn preprocess -o "$out/$name.$copy.pp" "$input" > "$out/$name.$copy.log" 2>&1; then
            cat "$out/$name.$copy.log" >&2
            exit 1
        fi
        grep -v '^[[:space:]]*$' "$out/$name.$copy.pp" > "$out/$name.$copy.words" || true
    done
    if ! cmp -s "$out/$name.source.words" "$out/$name.copy.words"; then
        echo "without_define.sh: $name without $define does not read as the source" >&2
        exit 1
    fi
    rm -f "$out/$name".*.pp "$out/$name".*.words "$out/$name".*.log
done
