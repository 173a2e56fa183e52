#!/usr/bin/env bash
# Checks of every landing. The testbench checks and the flows run side by side, each step counts as passed or
# failed, and the last line gives the totals.
set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"

# Runs one step, keeps its output in its own log and leaves its result in a file
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "passed $((SECONDS - start))" > "$logs/$name.result"
    else
        echo "FAILED $((SECONDS - start))" > "$logs/$name.result"
    fi
}

rm -f "$logs"/*.result

# Model and generated cases
step cases python3 model/gen_cases.py --check
step bumps make --no-print-directory cluster-bumps-check
step pytest python3 -m pytest -q model tests
step reset-spread make --no-print-directory reset-spread
step reset-cones make --no-print-directory check-reset-cones

# Testbench and mutants at both levels, beside the flows
(
    step bench-cluster signoff run signoff/rxe_cluster.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci/rxe_cluster
    step bench-engine signoff run signoff/rxe_engine.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci/rxe_engine
) &
bench_jobs=$!

# Flow through placement, then constraints, taps and floorplan targets
step engine-place make --no-print-directory engine-place engine-views-placed
step early-engine signoff run signoff/rxe_engine.toml -j 8 --early build/rxe_engine/placed.odb --out build/signoff/early/rxe_engine
step placed-engine signoff run signoff/rxe_engine.toml -j 8 -D layout=placed --only placement,macros,grid --out build/signoff/placed/rxe_engine
step cluster-place make --no-print-directory ENGINE_VIEWS=build/rxe_engine/views_placed cluster-place
step early-cluster signoff run signoff/rxe_cluster.toml -j 8 -D engine_views=build/rxe_engine/views_placed --early build/rxe_cluster/3_place.odb --out build/signoff/early/rxe_cluster
step placed-cluster signoff run signoff/rxe_cluster.toml -j 8 -D layout=3_place -D engine_views=build/rxe_engine/views_placed --only placement,macros,grid --out build/signoff/placed/rxe_cluster
step floorplan python3 tests/floorplan_check.py

wait "$bench_jobs"

passed=0
failed=0
for name in cases bumps pytest reset-spread reset-cones bench-cluster bench-engine engine-place early-engine placed-engine \
        cluster-place early-cluster placed-cluster floorplan; do
    echo "=== $name"
    if [ -f "$logs/$name.log" ]; then
        tail -n 25 "$logs/$name.log"
    fi
    read -r verdict seconds < "$logs/$name.result" || { verdict=FAILED; seconds=0; }
    echo "=== $name: $verdict in $seconds s"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
