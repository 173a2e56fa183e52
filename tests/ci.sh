#!/usr/bin/env bash
# Checks of every landing. Each step counts as passed or failed, and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# Model and generated cases
step cases python3 model/gen_cases.py --check
step pytest python3 -m pytest -q model tests

# Testbench and mutants, at both levels
step bench-cluster signoff run signoff/rxe_cluster.toml --only lock,design,bench,mutants --out build/signoff/ci/rxe_cluster
step bench-engine signoff run signoff/rxe_engine.toml --only lock,design,bench,mutants --out build/signoff/ci/rxe_engine

# Flow through placement, then constraints, taps and floorplan targets
step engine-place make --no-print-directory engine-place engine-views
step early-engine signoff run signoff/rxe_engine.toml --early build/rxe_engine/placed.odb --out build/signoff/early/rxe_engine
step cluster-place make --no-print-directory cluster-place
step early-cluster signoff run signoff/rxe_cluster.toml --early build/rxe_cluster/3_place.odb --out build/signoff/early/rxe_cluster
step floorplan python3 tests/floorplan_check.py

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
