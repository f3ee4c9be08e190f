#!/bin/sh
# Timeout scan at WINDOW 512, 1024 and 2048, a top-level build and simulation for each window.
# WINDOW_TIMEOUT_BUILD sets the build folder, WINDOW_TIMEOUT_WINDOWS the windows and
# WINDOW_TIMEOUT_RTL the RTL list (default rtl/*.v). Release 1.1's RTL must fail at WINDOW 2048:
#   mkdir -p build/rtl_1_1 && git archive 5452375 rtl | tar -x -C build/rtl_1_1
#   WINDOW_TIMEOUT_RTL="$(ls build/rtl_1_1/rtl/*.v)" WINDOW_TIMEOUT_WINDOWS=2048 tests/window_timeout/run.sh
# Usage: tests/window_timeout/run.sh   (from anywhere, exit 0 only if every case at every window passes)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${WINDOW_TIMEOUT_BUILD:-build/window_timeout}
rtl=${WINDOW_TIMEOUT_RTL:-$(ls rtl/*.v)}
windows=${WINDOW_TIMEOUT_WINDOWS:-"512 1024 2048"}
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cases_per_window=9

rm -rf "$build"
mkdir -p "$build"

top=""
others=""
for file in $rtl; do
    case $file in
        */kindia_rtx.v) top=$file ;;
        *) others="$others $file" ;;
    esac
done
if [ -z "$top" ] || [ ! -f "$top" ]; then
    echo "window_timeout: 0 passed, 1 failed (no kindia_rtx.v in the RTL list)"
    exit 1
fi

# Build: the committed top builds its slices at the default window, so each build compiles a
# copy of it, kept in the build folder, whose four rtx_slice instances carry #(.WINDOW(N)).
# The testbench then checks that each slice closes its window at N.
built=""
failed_builds=0
for window in $windows; do
    dir=$build/window_$window
    mkdir -p "$dir"
    sed "s/^\( *\)rtx_slice \(u_slice[0-3]\) (/\1rtx_slice #(.WINDOW($window)) \2 (/" "$top" > "$dir/kindia_rtx.v"
    instances=$(grep -c "rtx_slice #(.WINDOW($window)) u_slice[0-3] (" "$dir/kindia_rtx.v")
    if [ "$instances" -ne 4 ]; then
        echo "window $window: BUILD FAIL ($instances of 4 slice instances set to WINDOW $window)"
        failed_builds=$((failed_builds + 1))
        continue
    fi
    if ! verilator --binary --timing -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
            --top-module window_timeout_tb -GWINDOW="$window" -Wno-fatal -Wno-lint -Wno-style \
            --Mdir "$dir/obj" $others "$dir/kindia_rtx.v" tb/models/*.v "$cells" \
            tests/window_timeout/window_timeout_tb.sv > "$dir/build.log" 2>&1; then
        grep -m 5 '^%Error' "$dir/build.log" || tail -20 "$dir/build.log"
        echo "window $window: BUILD FAIL (log in $dir/build.log)"
        failed_builds=$((failed_builds + 1))
        continue
    fi
    built="$built $window"
done

# Simulation, two at a time
for window in $built; do
    echo "$window"
done | xargs -r -P 2 -n 1 sh -c '
    dir=$1/window_$2
    timeout 600 "$dir/obj/Vwindow_timeout_tb" > "$dir/sim.log" 2>&1
    echo "exit $?" >> "$dir/sim.log"
' window_timeout "$build"

# Every case must print its line, and every simulation must end on PROBE PASS and exit 0. A
# simulation that fails otherwise counts as one more failed case.
passed=0
failed=$((failed_builds * cases_per_window))
for window in $built; do
    log=$build/window_$window/sim.log
    grep '^CASE ' "$log" | sed 's/^CASE /    /'
    case_pass=$(grep -c '^CASE .*: PASS$' "$log")
    case_lines=$(grep -c '^CASE ' "$log")
    last=$(grep -v '^- \|^exit ' "$log" | tail -n 1)
    passed=$((passed + case_pass))
    failed=$((failed + cases_per_window - case_pass))
    if [ "$case_lines" -eq "$cases_per_window" ] && [ "$last" = "PROBE PASS" ] && grep -q '^exit 0$' "$log" \
            && ! grep -q 'PROBE FAIL\|^%Error' "$log"; then
        echo "window $window: PASS"
    else
        echo "window $window: FAIL ($case_pass of $cases_per_window cases passed, log in $log)"
        grep -m 5 'PROBE FAIL\|^%Error' "$log" | sed 's/^/    /'
        [ "$last" = "PROBE PASS" ] || echo "    last line: $last"
        [ "$case_pass" -lt "$cases_per_window" ] || failed=$((failed + 1))
    fi
done
echo "window_timeout: $passed passed, $failed failed (cases at WINDOW $(echo $windows))"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
