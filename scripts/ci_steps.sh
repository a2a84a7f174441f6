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

# Patched sources of ECO 1, of the power level and of the two derivatives, which the lanes below read
step eco1_source "" make --no-print-directory eco1-source
step lp_source "" make --no-print-directory 1g25-lp-source
step sq_source "" make --no-print-directory sq-source
step m64_source "" make --no-print-directory m64-source
step eco2_source "" make --no-print-directory eco2-source

# Lanes side by side: the benches in sign-off, the 1.25 GHz grade, the power level, the two derivatives and ECO 2
# The levels' makes would rewrite the content stamps of the sources they share at the same moment, so each lane's
# make is told to leave them alone (make -o). The copies were made just above.
eco1_stamp=$build/eco1/src/applied.inputs
lp_stamp=$build/1g25_lp/src/applied.inputs
sq_stamp=$build/sq/src/applied.inputs
m64_stamp=$build/m64/src/applied.inputs
eco2_stamp=$build/eco2/src/applied.inputs

(
    lane_step eco1_signoff_bench signoff run signoff/pbuf_eco1.toml --only lock,design,bench --out "$ci/signoff_eco1_bench"
    lane_step g25_signoff_bench signoff run signoff/pbuf_1g25.toml --only lock,design,bench --out "$ci/signoff_1g25_bench"
    lane_step lp_signoff_bench signoff run signoff/pbuf_1g25_lp.toml --only lock,design,bench \
        --out "$ci/signoff_1g25_lp_bench"
    lane_step sq_signoff_bench signoff run signoff/pbuf_sq.toml --only lock,design,bench --out "$ci/signoff_sq_bench"
    lane_step m64_signoff_bench signoff run signoff/pbuf_m64.toml --only lock,design,bench --out "$ci/signoff_m64_bench"
    lane_step sq_tile_gate_proof make --no-print-directory -o "$eco1_stamp" -o "$lp_stamp" -o "$sq_stamp" sq-check-tile-gate-proof \
        sq-check-tile-gate-proof-must-fail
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

(
    lane_step sq_place make --no-print-directory -o "$eco1_stamp" -o "$lp_stamp" -o "$sq_stamp" sq-place
    lane_step sq_signoff_early signoff run signoff/pbuf_sq.toml --early "$build/sq/pnr/place.def" \
        --out "$ci/signoff_sq_early"
    lane_step sq_layout_checks make --no-print-directory -k sq-check-floorplan sq-check-floorplan-must-fail \
        sq-check-bus-plan sq-check-bus-plan-must-fail
    lane_step sq_equiv_cts make --no-print-directory -o "$eco1_stamp" -o "$lp_stamp" -o "$sq_stamp" sq-equiv-cts
) &

(
    lane_step m64_place make --no-print-directory -o "$eco1_stamp" -o "$lp_stamp" -o "$sq_stamp" -o "$m64_stamp" m64-place
    lane_step m64_signoff_early signoff run signoff/pbuf_m64.toml --early "$build/m64/pnr/place.def" \
        --out "$ci/signoff_m64_early"
    lane_step m64_layout_checks make --no-print-directory -o "$eco1_stamp" -o "$lp_stamp" -o "$sq_stamp" -o "$m64_stamp" \
        m64-check-placed-layout
    lane_step m64_equiv_cts make --no-print-directory -o "$eco1_stamp" -o "$lp_stamp" -o "$sq_stamp" -o "$m64_stamp" \
        m64-equiv-cts
) &

(
    lane_step eco2_signoff_bench signoff run signoff/pbuf_eco2.toml --only lock,design,bench --out "$ci/signoff_eco2_bench"
    lane_step eco2_equiv_synth make --no-print-directory -o "$eco1_stamp" -o "$eco2_stamp" eco2-equiv-synth
    lane_step eco2_deferrals_proof make --no-print-directory -o "$eco1_stamp" -o "$eco2_stamp" \
        eco2-check-deferrals-proof eco2-check-deferrals-proof-must-fail
) &

wait

for name in signoff_bench eco1_signoff_bench g25_signoff_bench g25_place g25_signoff_early \
    lp_signoff_bench lp_place lp_signoff_early lp_equiv_cts lp_tile_gate \
    sq_signoff_bench sq_tile_gate_proof sq_place sq_signoff_early sq_layout_checks sq_equiv_cts \
    m64_signoff_bench m64_place m64_signoff_early m64_layout_checks m64_equiv_cts \
    eco2_signoff_bench eco2_equiv_synth eco2_deferrals_proof; do
    collect "$name"
done

echo "$passed passed, $failed failed" | tee "$ci/summary.txt"
[ "$failed" -eq 0 ]
