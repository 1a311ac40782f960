#!/usr/bin/env bash
# runs the landing checks in order and prints one line a check, then the totals
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build/pucch_rx}
mkdir -p "$build"
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "$build/ci-$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $build/ci-$name.log)"
        tail -n 20 "$build/ci-$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# the bench with coverage and mutants runs beside the flow, on 4 of the cores
signoff run signoff/pucch_rx.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out "$build/signoff-function" > "$build/ci-function.log" 2>&1 &
function_pid=$!

check model python3 -m pytest -q model/test_model.py
check cases python3 model/pucch_model.py tests/cases
check flow make BUILD="$build" ci
check scan make BUILD="$build" check-scan
check reset-x make BUILD="$build" check-reset-x
check bench-sim make BUILD="$build" check-bench-sim
check early signoff run signoff/pucch_rx.toml --early "$build/detail_place/pucch_rx.def" --out "$build/signoff-early"

echo "== function: signoff run --only lock,design,bench,coverage,mutants"
if wait "$function_pid"; then
    echo "PASS function"
    passed=$((passed + 1))
else
    echo "FAIL function (log: $build/ci-function.log)"
    failed=$((failed + 1))
    failures+=(function)
fi
grep -E '^(PASS|FAIL|SIGNOFF)' "$build/ci-function.log" || true

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
