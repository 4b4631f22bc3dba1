#!/bin/bash
# the checks of every landing, each counted once; a check that can't run fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" >build/ci/$name.log 2>&1; then
        echo "pass $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (build/ci/$name.log)"
        tail -n 40 build/ci/$name.log
        failed=$((failed + 1))
        missed+=("$name")
    fi
}

verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
    local level=$1
    local checks=$2
    signoff run signoff/$level.toml --only $checks >build/ci/signoff_$level.out 2>&1
    local status=$?
    cat build/ci/signoff_$level.out
    [ $status -eq 0 ] && verdict build/ci/signoff_$level.out
}

early() {
    local level=$1
    signoff run signoff/$level.toml --early build/$level/placed.def >build/ci/early_$level.out 2>&1
    local status=$?
    cat build/ci/early_$level.out
    [ $status -eq 0 ] && verdict build/ci/early_$level.out
}

step lock signoff lock
step model make model-check
step function_bdc_tile signoff_only bdc_tile "lock,design,bench,mutants"
step function_bdc_top signoff_only bdc_top "lock,design,bench,mutants"
step flow_bdc_tile make LEVEL=bdc_tile place
step views_bdc_tile make views
step flow_bdc_top make LEVEL=bdc_top place
step equivalence_bdc_tile make LEVEL=bdc_tile equivalence
step equivalence_bdc_top make LEVEL=bdc_top equivalence
step early_bdc_tile early bdc_tile
step early_bdc_top early bdc_top
step floorplan_bdc_tile make LEVEL=bdc_tile check-floorplan
step floorplan_bdc_top make LEVEL=bdc_top check-floorplan
step floorplan_fault make check-floorplan-fault

for name in "${missed[@]}"; do
    echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
