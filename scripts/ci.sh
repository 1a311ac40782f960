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

# the sign-off configuration names the patched copy as its design, so the copy comes first: the patches of eco/ on
# the frozen sources, and the copy's cases from its model
copy=build/pucch_rx/eco_copy
check copy make BUILD="$build" eco-copy

# the bench with coverage and mutants runs on the copy beside the flow, on 4 of the cores, with the lock on the
# frozen files
if [ -s "$copy/design.json" ]; then
    signoff run signoff/pucch_rx.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out "$build/signoff-function" > "$build/ci-function.log" 2>&1 &
    function_pid=$!
else
    echo "no copy, so the function checks cannot run" > "$build/ci-function.log"
    function_pid=
fi

check model python3 -m pytest -q model/test_model.py
check cases python3 model/pucch_model.py tests/cases
check copy-model python3 -m pytest -q "$copy/model/test_model.py"
check copy-cases python3 "$copy/model/pucch_model.py" "$copy/tests/cases"
check case-compare make BUILD="$build" check-cases check-cases-fault
# the flow through detailed placement with its checks, and the grid stage run again with each planted supply fault
check flow make BUILD="$build" ci check-grid-fault
check scan make BUILD="$build" check-scan
# the copy's RTL, and the netlist that the flow above synthesized from the frozen RTL
check reset-x make BUILD="$build" SYNTH_NETLIST="$build/synth/pucch_rx.v" check-reset-x
check bench-sim make BUILD="$build" check-bench-sim
# the capture bench with the status hold checker on the copy's RTL, and on release 1.4's RTL, where it must fail
check capture make BUILD="$build" check-capture check-capture-fault
check early signoff run signoff/pucch_rx.toml --early "$build/detail_place/pucch_rx.def" --out "$build/signoff-early"

# the part at 1.2 GHz in a build folder of its own: its flow from the copy's synthesis through global placement to
# detailed placement, with the stages' checks, the floorplan, density and slice checks and the grid stage's planted
# supply faults, the proof of that netlist against the copy's RTL, the early sign-off of its placement, and the bench
# at 833 ps
grade_build=${build}_1200
check grade-flow make GRADE=1200 BUILD="$grade_build" ci check-grid-fault
check grade-early signoff run signoff/pucch_rx_1200.toml -D build="$grade_build" --early "$grade_build/detail_place/pucch_rx.def" \
    --out "$grade_build/signoff-early"
check grade-bench signoff run signoff/pucch_rx_1200.toml -D build="$grade_build" --only design,bench -j 4 \
    --out "$grade_build/signoff-function"

# the compact part in a build folder of its own: its flow from the copy's synthesis through global placement to
# detailed placement, with the stages' checks, its own floorplan, density, pin order and slice checks and the grid
# stage's planted supply faults, the proof of that netlist against the copy's RTL and the early sign-off of its
# placement. Its bench is the main one at 941 ps.
compact_build=${build}_compact
check compact-flow make GRADE=compact BUILD="$compact_build" ci check-floorplan-fault check-grid-fault
check compact-early signoff run signoff/pucch_rx_compact.toml -D build="$compact_build" \
    --early "$compact_build/detail_place/pucch_rx.def" --out "$compact_build/signoff-early"

# the part with 128-word memories in a build folder of its own: its flow through detailed placement with the stages'
# checks, its floorplan checks and faults and the grid stage's supply faults on one half, the proof of that netlist
# against its RTL, the early sign-off of its placement, its bench with the new wrapper, the wrapper bench beside
# today's wrapper, in scan too, and the planted faults of the wrapper and SRAM clock benches
ram128_build=${build}_ram128
check ram128-flow make GRADE=ram128 BUILD="$ram128_build" ci check-floorplan-fault check-grid-fault
check ram128-early signoff run signoff/pucch_rx_ram128.toml -D build="$ram128_build" \
    --early "$ram128_build/detail_place/pucch_rx.def" --out "$ram128_build/signoff-early"
check ram128-bench signoff run signoff/pucch_rx_ram128.toml -D build="$ram128_build" --only design,bench -j 4 \
    --out "$ram128_build/signoff-function"
check ram128-wrapper make GRADE=ram128 BUILD="$ram128_build" check-wrapper check-wrapper-fault check-sram-clock-fault

echo "== function: signoff run --only lock,design,bench,coverage,mutants"
if [ -n "$function_pid" ] && wait "$function_pid"; then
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
