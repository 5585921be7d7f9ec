#!/usr/bin/env bash
# runs each CI step, keeps going after a failure, and ends with the count
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

for test in tests/units/*/run.sh; do
    step "unit $(basename "$(dirname "$test")")" bash "$test"
done
step "bench, coverage and mutants" make mutants
step "mutant proofs" make mutant-proofs
step "flow to global placement" make place
step "placement timing within 5%" make placement-timing
step "early sign-off" make early
step "floorplan and scan targets" make check-floorplan
step "project checks on bad inputs" make checks-selftest

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
