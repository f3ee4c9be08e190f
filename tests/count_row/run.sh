#!/bin/sh
# Count table unit bench: the directed row-move case and random seeds 1 to 4.
# COUNT_ROW_RTL replaces rtl/rtx_slice_count.v and COUNT_ROW_ARGS adds
# plusargs to every run (for example +same_row_gap=2).
# Usage: tests/count_row/run.sh [build folder]   (from anywhere, exit 0 only if every run passes)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${1:-build/count_row}
count_rtl=${COUNT_ROW_RTL:-rtl/rtx_slice_count.v}
extra=${COUNT_ROW_ARGS:-}
sources="$count_rtl rtl/rtx_sram_256x64.v tb/models/fakeram_256x64.v tests/count_row/count_row_tb.sv"

rm -rf "$build"
mkdir -p "$build"

# Build with Verilator, else Icarus
if command -v verilator > /dev/null 2>&1; then
    if ! timeout 900 verilator --binary --timing -j 4 --top-module count_row_tb -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --Mdir "$build/obj" $sources > "$build/build.log" 2>&1; then
        tail -20 "$build/build.log"
        echo "count_row: 0 passed, 1 failed (build)"
        exit 1
    fi
    simulate="$build/obj/Vcount_row_tb"
elif command -v iverilog > /dev/null 2>&1; then
    if ! iverilog -g2012 -s count_row_tb -o "$build/count_row.vvp" $sources > "$build/build.log" 2>&1; then
        tail -20 "$build/build.log"
        echo "count_row: 0 passed, 1 failed (build)"
        exit 1
    fi
    simulate="vvp -n $build/count_row.vvp"
else
    echo "count_row: 0 passed, 1 failed (no simulator)"
    exit 1
fi

runs="directed:1 random:1 random:2 random:3 random:4"
for run in $runs; do
    test=${run%:*}
    seed=${run#*:}
    timeout 120 $simulate "+test=$test" "+seed=$seed" $extra > "$build/$test.$seed.log" 2>&1 &
done
wait

passed=0
failed=0
for run in $runs; do
    test=${run%:*}
    seed=${run#*:}
    log="$build/$test.$seed.log"
    verdict=$(grep -E "^(PASS|FAIL) count_row $test seed $seed" "$log" | tail -n 1)
    if [ -z "$verdict" ]; then
        verdict="FAIL count_row $test seed $seed: no verdict (see $log)"
    fi
    echo "$verdict"
    case $verdict in
        PASS*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

echo "count_row: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
