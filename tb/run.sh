#!/bin/sh
# Build the top-level testbench with Verilator and run every run of it.
# Usage: [BENCH_SEED=n] tb/run.sh [test ...]   (from the project root; no arguments runs all)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
rtl=${BENCH_RTL:-$(ls rtl/*.v)}
models=$(ls tb/models/*.v 2>/dev/null)
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period=${BENCH_PERIOD_NS:-1.25}
seed=${BENCH_SEED:-1}
tests=${*:-"workload latency resets window replay incast hotrow ring random idle model timeout"}

mkdir -p "$build"
verilator --binary --timing -j 4 --top-module kindia_rtx_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -Itb $rtl $models "$cells" tb/kindia_rtx_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -30 "$build/build.log"
    echo "bench: 0 passed, 1 failed (build)"
    exit 1
fi

passed=0
failed=0
for test in $tests; do
    log="$build/$test.log"
    start=$(date +%s.%N)
    "$build/obj/Vkindia_rtx_tb" "+test=$test" "+period_ns=$period" "+seed=$seed" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # the simulator's own report lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        result=PASS
    else
        failed=$((failed + 1))
        result=FAIL
    fi
    printf '%-10s %s %6.1f s  %s\n' "$test" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    [ $result = FAIL ] && grep -m 5 "BENCH FAIL" "$log" | sed 's/^/    /'
done
echo "bench: $passed passed, $failed failed"
[ $failed -eq 0 ]
