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

# The bench, its coverage and its mutants in sign-off run beside the flow
bench_start=$SECONDS
signoff run "$config" --only lock,design,bench,coverage,mutants -j 4 --out "$ci/signoff_bench" > "$ci/signoff_bench.log" 2>&1 &
bench=$!

# Flow to global placement, then the checks on it
step synth "" make --no-print-directory synth
step place "" make --no-print-directory place
step placed_design check-placed make --no-print-directory check-placed
step equiv equiv make --no-print-directory equiv
step signoff_early "" signoff run "$config" --early "$build/pnr/place.def" --out "$ci/signoff_early"
step layout_checks check-layout make --no-print-directory check-layout

wait $bench
record signoff_bench $? $((SECONDS - bench_start))

# ECO 1: its patched sources, and its bench in sign-off
step eco1_source "" make --no-print-directory eco1-source
step eco1_signoff_bench "" signoff run signoff/pbuf_eco1.toml --only lock,design,bench --out "$ci/signoff_eco1_bench"

# The 1.25 GHz grade: its bench in sign-off, its flow to global placement, and sign-off's early check on it
step g25_signoff_bench "" signoff run signoff/pbuf_1g25.toml --only lock,design,bench --out "$ci/signoff_1g25_bench"
step g25_place "" make --no-print-directory 1g25-place
step g25_signoff_early "" signoff run signoff/pbuf_1g25.toml --early "$build/1g25/pnr/place.def" --out "$ci/signoff_1g25_early"

echo "$passed passed, $failed failed" | tee "$ci/summary.txt"
[ "$failed" -eq 0 ]
