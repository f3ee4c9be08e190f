#!/bin/sh
# Build and check the Murphi models with rumur.
# Usage: scripts/run_models.sh [model.m ...]   (default: both models)
# MODEL_DIR sets the output folder (default build/model), MODEL_TIME_LIMIT
# the run limit per model in seconds (default 300).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_DIR:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=4

if [ $# -eq 0 ]; then
    set -- "$root/model/murphi/messages.m" "$root/model/murphi/pipeline.m"
fi

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL: $tool not found (apt package rumur provides rumur)"
        exit 2
    fi
done

mkdir -p "$out" || exit 2
status=0

for model in "$@"; do
    name=$(basename "$model" .m)
    echo "== $name ($model)"

    if ! rumur --threads $threads --pack-state off "$model" --output "$out/$name.c" >"$out/$name.rumur.log" 2>&1; then
        cat "$out/$name.rumur.log"
        echo "FAIL: $name does not translate"
        status=1
        continue
    fi

    # Plain x86-64 code on purpose: the checker must run on any build host.
    if ! cc -O2 -mcx16 -pthread "$out/$name.c" -o "$out/$name" >"$out/$name.cc.log" 2>&1; then
        cat "$out/$name.cc.log"
        echo "FAIL: $name does not compile"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout $limit "$out/$name" >"$out/$name.log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ $rc -eq 124 ]; then
        echo "FAIL: $name ran past $limit s, undecided"
        status=1
    elif [ -z "$states" ] || [ "${states%% *}" -eq 0 ]; then
        echo "FAIL: $name explored no state ($out/$name.log)"
        status=1
    elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
        awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' "$out/$name.log"
        echo "FAIL: $name: $states ($seconds s wall), exit $rc, trace in $out/$name.log"
        status=1
    else
        echo "PASS: $name: $states ($seconds s wall)"
    fi
done

exit $status
