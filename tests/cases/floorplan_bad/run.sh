#!/bin/sh
# The floorplan check must fail this case on each of the items below
cd "$(dirname "$0")/../../.."
out=$(env LEVEL=rtx_slice LEGAL=1 DB=tests/cases/floorplan_bad/rtx_slice.def SETTINGS=tests/cases/floorplan_bad/settings.tcl \
    openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl 2>&1)
status=$?
echo "$out" | grep '^floorplan:'
if [ $status -eq 0 ]; then
    echo "the check passed a bad floorplan"
    exit 1
fi
missing=0
for item in settings/routing_layers settings/utilization layers utilization macro/u_bank0/orient macro/count \
    channel/u_bank1 keepout/u_bank1 pins/sides pins/groups 'chain/scan_in\[0\]'; do
    if ! echo "$out" | grep -q "^floorplan: FAIL $item:"; then
        echo "not caught: $item"
        missing=1
    fi
done
if echo "$out" | grep -q -E 'Error|invalid command'; then
    echo "the check crashed"
    exit 1
fi
exit $missing
