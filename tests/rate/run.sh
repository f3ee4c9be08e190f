#!/bin/sh
# Lost-cycle probe around the locked testbench: builds it, runs the workload
# on each seed, prints the lost cycles by cause and fails unless every seed
# passes at 800.0 Mpps. test=random and test=incast rates are printed as
# information only.
# Usage: tests/rate/run.sh [seeds]   (from the project root, default seeds 1 to 12)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${RATE_BUILD:-build/rate}
rtl=${RATE_RTL:-$(ls rtl/*.v)}
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
seeds=${1:-"1 2 3 4 5 6 7 8 9 10 11 12"}
jobs=${RATE_JOBS:-4}

mkdir -p "$build"
verilator --binary --timing -j "$jobs" ${RATE_DEFINES:-} --top-module rate_probe -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -Itb $rtl tb/models/*.v "$cells" tb/kindia_rtx_tb.sv tests/rate/rate_probe.sv \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "rate: 0 passed, 1 failed (build)"; exit 1; }

for test in workload random incast; do
    for seed in $seeds; do
        "$build/obj/Vrate_probe" "+test=$test" "+period_ns=1.25" "+seed=$seed" > "$build/$test.$seed.log" 2>&1 &
    done
    wait
done

logs=""
for seed in $seeds; do
    logs="$logs $build/workload.$seed.log"
done
python3 tests/rate/lost_cycles.py --table $logs > "$build/table.rst" || exit 1
for test in random incast; do
    for seed in $seeds; do
        last=$(grep -v '^- \|^LOST\|^SAMPLES' "$build/$test.$seed.log" | tail -n 1)
        echo "information: $test seed $seed: $(grep -h '^FIGURE .*_mpps' "$build/$test.$seed.log") $last"
    done
done
python3 tests/rate/lost_cycles.py --require 800 $logs
