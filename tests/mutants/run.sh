#!/bin/sh
# Builds the send-window testbench of tests/mutants on an RTL list and runs each of its runs.
# MUTANTS_BUILD sets the build folder and MUTANTS_ARGS adds plusargs to every run.
# Usage: tests/mutants/run.sh [RTL files]   (from anywhere, default rtl/*.v, exit 0 only if every run passes)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${MUTANTS_BUILD:-build/mutants}
rtl=${*:-$(ls rtl/*.v)}
extra=${MUTANTS_ARGS:-}
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs="prompt_ack steady_feedback"

rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
        --top-module kindia_rtx_window_tb -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -Itb \
        $rtl tb/models/*.v "$cells" tests/mutants/kindia_rtx_window_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "mutants: 0 passed, 1 failed (build)"
    exit 1
fi

for test in $runs; do
    timeout 30 "$build/obj/Vkindia_rtx_window_tb" "+test=$test" "+period_ns=1.25" $extra > "$build/$test.log" 2>&1 &
done
wait

passed=0
failed=0
for test in $runs; do
    log="$build/$test.log"
    # the simulator's own report lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^%Error" "$log"; then
        passed=$((passed + 1))
        echo "$test PASS"
    else
        failed=$((failed + 1))
        echo "$test FAIL"
        grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
        [ -z "$last" ] || [ "$last" = "BENCH PASS" ] || echo "    last line: $last"
    fi
done
echo "mutants: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
