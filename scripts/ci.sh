#!/bin/bash
# the checks of every landing, each counted once; a check that can't run fails
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()
mkdir -p build/ci

record() {
    local name=$1
    local status=$2
    if [ "$status" -eq 0 ]; then
        echo "pass $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (build/ci/$name.log)"
        tail -n 40 build/ci/$name.log
        failed=$((failed + 1))
        missed+=("$name")
    fi
}

step() {
    local name=$1
    shift
    echo "=== $name"
    "$@" >build/ci/$name.log 2>&1
    record "$name" $?
}

verdict() {
    tail -n 1 "$1" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_only() {
    local level=$1
    local checks=$2
    signoff run signoff/$level.toml --only $checks -j 5 --out build/signoff/ci_$level
    local status=$?
    [ $status -eq 0 ] && verdict build/ci/function_$level.log
}

early() {
    local level=$1
    signoff run signoff/$level.toml --early build/$level/placed.def --out build/signoff/ci_early_$level
    local status=$?
    [ $status -eq 0 ] && verdict build/ci/early_$level.log
}

step lock signoff lock

# the function checks of both levels take longest, so they run beside the flow
signoff_only bdc_tile "lock,design,bench,coverage,mutants" >build/ci/function_bdc_tile.log 2>&1 &
tile_job=$!
signoff_only bdc_top "lock,design,bench,coverage,mutants" >build/ci/function_bdc_top.log 2>&1 &
top_job=$!

step model make model-check
step flow_bdc_tile make LEVEL=bdc_tile place
step clock_bdc_tile make LEVEL=bdc_tile cts
step route_bdc_tile make LEVEL=bdc_tile final
step views_bdc_tile make views
step flow_bdc_top make LEVEL=bdc_top place
step clock_bdc_top make LEVEL=bdc_top cts
step route_bdc_top make LEVEL=bdc_top final
step gds_bdc_tile make LEVEL=bdc_tile gds
step gds_bdc_top make LEVEL=bdc_top gds
step routed_bdc_tile make LEVEL=bdc_tile check-routed
step routed_bdc_top make LEVEL=bdc_top check-routed
step routed_fault make check-routed-fault
step equivalence_bdc_tile make LEVEL=bdc_tile equivalence
step equivalence_bdc_top make LEVEL=bdc_top equivalence
step early_bdc_tile early bdc_tile
step early_bdc_top early bdc_top
step floorplan_bdc_tile make LEVEL=bdc_tile check-floorplan
step floorplan_bdc_top make LEVEL=bdc_top check-floorplan
step floorplan_fault make check-floorplan-fault
step floorplan_top_fault make check-floorplan-top-fault
step handoff_fault make handoff-fault
step tile_budgets make tile-budgets
step tile_budgets_fault make tile-budgets-fault
step scan_bdc_tile make LEVEL=bdc_tile scan-sim
step scan_bdc_top make LEVEL=bdc_top scan-sim
step scan_final_bdc_tile make LEVEL=bdc_tile scan-sim SCAN_STAGE=final
step scan_final_bdc_top make LEVEL=bdc_top scan-sim SCAN_STAGE=final
step scan_fault make scan-sim-fault
step reset_rtl make reset-sim
step reset_netlist make reset-sim-netlist
step reset_fault make reset-sim-fault

echo "=== function_bdc_tile"
wait $tile_job
record function_bdc_tile $?
echo "=== function_bdc_top"
wait $top_job
record function_bdc_top $?

for name in "${missed[@]}"; do
    echo "missed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
