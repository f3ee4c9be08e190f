#!/bin/bash
# Flat timing across both levels in sta, every mode and corner
#
# Each level's netlist and parasitics come from its last signoff run, with a
# SPEF for each corner, or else from the flow's final stage, with one SPEF
# for every corner. Each may be set instead, a SPEF path with %CORNER% for
# the corner's name:
#   FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC_DIR
cd "$(dirname "$0")/.." || exit 1

build=${OWN_BUILD:-build}
work=${FLAT_WORK:-${OWN_WORK:-build/work_v}/flat_timing}

layout_of() {
    local level=$1 signoff=$build/signoff/$1
    if [ -s "$signoff/layout/final.v" ] && [ -s "$signoff/parasitics/SS.spef" ]; then
        echo "$signoff/layout/final.v $signoff/parasitics/%CORNER%.spef"
    else
        echo "$build/$level/final.v $build/$level/final.spef"
    fi
}
read -r default_top_netlist default_top_spef <<< "$(layout_of kindia_rtx)"
read -r default_slice_netlist default_slice_spef <<< "$(layout_of rtx_slice)"
top_netlist=${FLAT_TOP_NETLIST:-$default_top_netlist}
slice_netlist=${FLAT_SLICE_NETLIST:-$default_slice_netlist}
top_spef=${FLAT_TOP_SPEF:-$default_top_spef}
slice_spef=${FLAT_SLICE_SPEF:-$default_slice_spef}
sdc_dir=${FLAT_SDC_DIR:-constraints}
timeout=${FLAT_TIMEOUT:-1800}

# Mode, corner and checks of each run: setup and hold at SS, hold at FF
runs="func:SS:max,min func:FF:min shift:SS:max,min shift:FF:min"

fail() {
    echo "flat_timing: FAIL $*"
    exit 1
}

for file in "$top_netlist" "$slice_netlist" "$sdc_dir/kindia_rtx.func.sdc" "$sdc_dir/kindia_rtx.shift.sdc"; do
    [ -s "$file" ] || fail "missing input $file"
done
for corner in SS FF; do
    for pattern in "$top_spef" "$slice_spef"; do
        file=${pattern//%CORNER%/$corner}
        [ -s "$file" ] || fail "missing input $file"
    done
done
echo "flat_timing: netlists $top_netlist, $slice_netlist"
echo "flat_timing: parasitics $top_spef, $slice_spef"
mkdir -p "$work" || fail "cannot create $work"

# Clock gate arcs
# OpenSTA gives the ICG's rising clock arc no edge once ENA or SE is held at 1,
# which leaves every register behind a gate untimed in shift mode. We drop the
# arc's condition in a copy of the kit's flop Liberty.
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
for corner in SS FF; do
    mkdir -p "$work/lib/$corner"
    for flavour in RVT LVT SLVT; do
        source=$platform/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        [ -s "$source" ] || fail "missing input $source"
        grep -q 'when : "(ENA) + (!ENA \* SE)";' "$source" || fail "$source: no clock gate arc condition to drop"
        sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' "$source" > "$work/lib/$corner/${source##*/}" \
            || fail "cannot copy $source"
    done
done

# One sta session for each mode and corner, at most FLAT_JOBS at a time on one thread each
run_one() {
    local mode=${1%%:*} rest=${1#*:}
    local corner=${rest%%:*} checks=${rest#*:}
    local log=$work/${mode}_$corner.log
    MODE=$mode CORNER=$corner CHECKS=${checks//,/ } SDC_DIR=$sdc_dir \
    TOP_NETLIST=$top_netlist SLICE_NETLIST=$slice_netlist \
    TOP_SPEF=${top_spef//%CORNER%/$corner} SLICE_SPEF=${slice_spef//%CORNER%/$corner} \
    SEQ_LIBS="$(ls "$work"/lib/"$corner"/*.lib | tr '\n' ' ')" \
        timeout "$timeout" sta -no_init -no_splash -threads 1 -exit scripts/signoff_flat_timing.tcl > "$log" 2>&1
    echo "$?" > "$log.status"
}
for run in $runs; do
    while [ "$(jobs -rp | wc -l)" -ge "${FLAT_JOBS:-4}" ]; do
        wait -n
    done
    run_one "$run" &
done
wait

# Every run must finish and report each of its checks
failures=()
for run in $runs; do
    mode=${run%%:*}
    rest=${run#*:}
    corner=${rest%%:*}
    checks=${rest#*:}
    log=$work/${mode}_$corner.log
    status=$(cat "$log.status" 2>/dev/null)
    if [ "$status" != 0 ]; then
        grep -m3 -E 'Error|error' "$log"
        failures+=("$mode $corner: sta exited with ${status:-nothing} (log $log)")
        continue
    fi
    if grep -q -E '^Error|^\[ERROR' "$log"; then
        failures+=("$mode $corner: errors in $log")
    fi
    missing=$(grep -c -E 'spef line [0-9]+, .* not found' "$log")
    if [ "$missing" -gt 0 ]; then
        failures+=("$mode $corner: $missing SPEF names not found in the netlists")
    fi
    # Drivers without a load are listed, loaded ones without parasitics fail
    if [ "$(grep -c "^flat_unloaded: $mode $corner " "$log")" -ne 4 ]; then
        failures+=("$mode $corner: no list of drivers without a load in $log")
    elif [ "$run" = "${runs%% *}" ]; then
        sed -n "s/^flat_unloaded: $mode $corner \([a-z_]*\) \([0-9]*\) *\(.*\)$/flat_timing: no load, \1: \2 drivers \3/p" "$log"
    fi
    unannotated=$(sed -n "s/^flat_result: $mode $corner unannotated \([0-9]*\)$/\1/p" "$log")
    if [ -z "$unannotated" ]; then
        failures+=("$mode $corner: no annotation count in $log")
    elif [ "$unannotated" -gt 0 ]; then
        grep -m5 -E "^flat_(unannotated|partial): " "$log"
        failures+=("$mode $corner: $unannotated loaded drivers without full parasitics")
    fi
    for check in ${checks//,/ }; do
        name=$([ "$check" = max ] && echo setup || echo hold)
        line=$(grep "^flat_result: $mode $corner $name " "$log")
        if [ -z "$line" ]; then
            failures+=("$mode $corner: no $name result in $log")
            continue
        fi
        echo "$line"
        wns=$(echo "$line" | awk '{print $6}')
        if awk -v wns="$wns" 'BEGIN { exit !(wns < 0) }'; then
            failures+=("$mode $corner $name WNS $wns ps")
        fi
    done
done

if [ ${#failures[@]} -gt 0 ]; then
    fail "$(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')"
fi
echo "flat_timing: PASS every mode and corner without negative slack"
