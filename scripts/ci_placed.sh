#!/usr/bin/env bash
# Placed design in OpenROAD, failing also on a constraint that names nothing
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
export PLACED_DEF=${PLACED_DEF:-$build/pnr/place.def}
mkdir -p "$build/ci"
status=0

for PLACED_SDC in "$SDC_FUNC" "$SDC_SHIFT"; do
    export PLACED_SDC
    log=$build/ci/placed_$(basename "$PLACED_SDC" .sdc).log
    echo "$PLACED_SDC on $PLACED_DEF"
    openroad -exit -no_splash scripts/ci_placed.tcl > "$log" 2>&1 || status=1
    grep -E '^(FAIL|  |macros|placed design)' "$log" || status=1

    # A name that matches nothing is only a warning to the timer
    if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' "$log"; then
        echo "FAIL a constraint matches nothing"
        status=1
    fi
done
exit $status
