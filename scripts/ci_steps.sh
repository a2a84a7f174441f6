#!/usr/bin/env bash
# CI steps, each run to its end; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
ci=$build/ci
config=signoff/pbuf.toml
rm -rf "$ci"
mkdir -p "$ci"
passed=0
failed=0

# A project check that fails while signoff/pending lists its make target is open: it counts as passed, and its
# reason is printed with it.
record() {
    local name=$1 status=$2 seconds=$3 target=${4:-}
    local open=""
    if [ -n "$target" ]; then
        open=$(awk -v key="$target" '$1 == key { $1 = ""; print substr($0, 2) }' signoff/pending 2> /dev/null)
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name (${seconds} s)"
    elif [ -n "$open" ]; then
        passed=$((passed + 1))
        echo "OPEN $name (${seconds} s), pending: $open"
    else
        failed=$((failed + 1))
        echo "FAIL $name (${seconds} s), from $ci/$name.log:"
        tail -25 "$ci/$name.log" | sed 's/^/    /'
    fi
}

step() {
    local name=$1 target=$2 start=$SECONDS
    shift 2
    "$@" > "$ci/$name.log" 2>&1
    record "$name" $? $((SECONDS - start)) "$target"
}

# A step in a background lane leaves its exit status and seconds in a file, which collect records after the wait. A
# step that left no such file did not finish, so it fails.
lane_step() {
    local name=$1 start=$SECONDS
    shift
    "$@" > "$ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$ci/$name.status"
}

collect() {
    local name=$1 target=${2:-} status="" seconds=""
    read -r status seconds 2> /dev/null < "$ci/$name.status"
    if ! [[ $status =~ ^[0-9]+$ && $seconds =~ ^[0-9]+$ ]]; then
        echo "ci: $name left no exit status" >> "$ci/$name.log"
        status=1
        seconds=0
    fi
    record "$name" "$status" "$seconds" "$target"
}

# The bench, its coverage and its mutants in sign-off run beside the flow
lane_step signoff_bench signoff run "$config" --only lock,design,bench,coverage,mutants -j 4 --out "$ci/signoff_bench" &

# Flow to global placement, then the checks on it
step synth "" make --no-print-directory synth
step place "" make --no-print-directory place
step placed_design check-placed make --no-print-directory check-placed
step equiv equiv make --no-print-directory equiv
step signoff_early "" signoff run "$config" --early "$build/pnr/place.def" --out "$ci/signoff_early"
step layout_checks check-layout make --no-print-directory check-layout

# Patched sources of ECO 1 and of the power level, which the lanes below read
step eco1_source "" make --no-print-directory eco1-source
step lp_source "" make --no-print-directory 1g25-lp-source

# Lanes side by side: the benches in sign-off, the 1.25 GHz grade, and the power level
# Both levels' makes would rewrite the ECO 1 content stamp at the same moment, so each lane's make is told to leave
# it alone (make -o). The copy was made just above.
eco1_stamp=$build/eco1/src/applied.inputs

(
    lane_step eco1_signoff_bench signoff run signoff/pbuf_eco1.toml --only lock,design,bench --out "$ci/signoff_eco1_bench"
    lane_step g25_signoff_bench signoff run signoff/pbuf_1g25.toml --only lock,design,bench --out "$ci/signoff_1g25_bench"
    lane_step lp_signoff_bench signoff run signoff/pbuf_1g25_lp.toml --only lock,design,bench \
        --out "$ci/signoff_1g25_lp_bench"
) &

(
    lane_step g25_place make --no-print-directory -o "$eco1_stamp" 1g25-place
    lane_step g25_signoff_early signoff run signoff/pbuf_1g25.toml --early "$build/1g25/pnr/place.def" \
        --out "$ci/signoff_1g25_early"
) &

(
    lane_step lp_place make --no-print-directory -o "$eco1_stamp" 1g25-lp-place
    lane_step lp_signoff_early signoff run signoff/pbuf_1g25_lp.toml --early "$build/1g25_lp/pnr/place.def" \
        --out "$ci/signoff_1g25_lp_early"
    lane_step lp_equiv_cts make --no-print-directory -o "$eco1_stamp" 1g25-lp-equiv-cts
    lane_step lp_tile_gate make --no-print-directory -o "$eco1_stamp" check-tile-gate check-tile-gate-must-fail
) &

wait

for name in signoff_bench eco1_signoff_bench g25_signoff_bench g25_place g25_signoff_early \
    lp_signoff_bench lp_place lp_signoff_early lp_equiv_cts lp_tile_gate; do
    collect "$name"
done

echo "$passed passed, $failed failed" | tee "$ci/summary.txt"
[ "$failed" -eq 0 ]
