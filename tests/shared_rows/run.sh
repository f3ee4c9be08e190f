#!/bin/sh
# Transmit rate with no path-quality row shared between slices, against the bench's own workload.
# SHARED_ROWS_BUILD sets the build folder, SHARED_ROWS_CASES the cases (rows-samples, rows own or
# bench, samples max or bench), SHARED_ROWS_JOBS the build jobs and simulations at a time, and
# SHARED_ROWS_ARGS adds plusargs to every run.
# Usage: tests/shared_rows/run.sh [seeds]   (from anywhere, default seeds 1 to 6; exit 0 when every run measured)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SHARED_ROWS_BUILD:-build/shared_rows}
rtl=${SHARED_ROWS_RTL:-$(ls rtl/*.v)}
cases=${SHARED_ROWS_CASES:-"own-max bench-bench"}
jobs=${SHARED_ROWS_JOBS:-4}
extra=${SHARED_ROWS_ARGS:-}
seeds=${1:-"1 2 3 4 5 6"}
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
rm -f "$build"/*.*.log "$build/table.rst"
if ! verilator --binary --timing -j "$jobs" --top-module shared_rows_probe -Wno-fatal -Wno-lint -Wno-style \
        --Mdir "$build/obj" -Itb $rtl tb/models/*.v "$cells" tb/kindia_rtx_tb.sv tests/rate/rate_probe.sv \
        tests/shared_rows/shared_rows_probe.sv > "$build/build.log" 2>&1; then
    grep -m 5 '^%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "shared_rows: no measurement (build failed, log in $build/build.log)"
    exit 1
fi

# One simulation per case and seed, at most $jobs at a time
for case in $cases; do
    for seed in $seeds; do
        echo "$case $seed"
    done
done | xargs -P "$jobs" -n 2 sh -c '
    build=$1 extra=$2 case=$3 seed=$4
    timeout 900 "$build/obj/Vshared_rows_probe" +test=workload +period_ns=1.25 "+seed=$seed" "+rows=${case%-*}" \
        "+samples=${case#*-}" $extra > "$build/$case.$seed.log" 2>&1
    echo "exit $?" >> "$build/$case.$seed.log"
' shared_rows "$build" "$extra"

logs=""
for case in $cases; do
    for seed in $seeds; do
        logs="$logs $build/$case.$seed.log"
    done
done
python3 tests/shared_rows/summary.py --table "$build/table.rst" $logs
