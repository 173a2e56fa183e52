#!/usr/bin/env bash
# Sign-off of both levels of the base and of both revisions, then the project's own checks. Every step runs, the
# summary gives each verdict, and the exit status is 0 only when every level of every revision reads SIGNOFF PASS
# and every own check passed.
set -u
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-8}
# SIGNOFF_RECORD=1 renews runs/signoff.csv after a change that moves the main figures
record=()
if [[ "${SIGNOFF_RECORD:-0}" == 1 ]]; then
    record=(--record)
fi
logs=build/signoff/logs
mkdir -p "$logs"
summary=()
status=0

# Sign-off of the base and of each revision, the engine ahead of the cluster that reads its verdict
for design in rxe_engine rxe_cluster rxe_engine_eco1 rxe_cluster_eco1 rxe_engine_eco2 rxe_cluster_eco2; do
    signoff run "signoff/$design.toml" -j "$threads" "${record[@]}" --out "build/signoff/$design" > "$logs/$design.log" 2>&1
    verdict=$(grep -E '^SIGNOFF ' "$logs/$design.log" | tail -n 1)
    summary+=("$design: ${verdict:-no verdict, see $logs/$design.log}")
    if [[ "$verdict" != "SIGNOFF PASS "* ]]; then
        status=1
    fi
done

# Own checks
for target in own-checks scan-shift four-state-reset check-feed-drop; do
    if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
        summary+=("$target: passed")
    else
        summary+=("$target: FAILED (see $logs/$target.log)")
        status=1
    fi
done

# Own checks of each revision on its own netlists and SPEF. The ECO reserve belongs to the base, which the
# revisions spend, so it is left out here.
eco1=build/eco_flow/eco1
eco2=build/eco_flow/eco2
declare -A engine_of=([eco1]=$eco1 [eco2]=$eco1)
declare -A cluster_of=([eco1]=build/rxe_cluster [eco2]=$eco2)
declare -A cluster_odb_of=([eco1]=build/rxe_cluster/final.odb [eco2]=$eco2/rxe_cluster.odb)
for revision in eco1 eco2; do
    engine=${engine_of[$revision]}
    cluster=${cluster_of[$revision]}
    paths=(CHECKS_BUILD="build/checks_$revision" SIM_BUILD="build/checks_sim_$revision"
           CHECKS_ENGINE_NETLIST="$engine/final.v" CHECKS_ENGINE_SPEF="$engine/final.spef"
           CHECKS_ENGINE_ODB="$engine/final.odb"
           CHECKS_CLUSTER_NETLIST="$cluster/final.v" CHECKS_CLUSTER_SPEF="$cluster/final.spef"
           CHECKS_CLUSTER_ODB="${cluster_odb_of[$revision]}"
           SIM_ENGINE_NETLIST="$engine/final.v" SIM_CLUSTER_NETLIST="$cluster/final.v")
    for target in check-flat-timing check-insertion-delay check-slvt-share check-utilization-channels check-clock-slew \
                  scan-shift four-state-reset-engine four-state-reset-cluster; do
        if make --no-print-directory "$target" "${paths[@]}" > "$logs/${revision}_$target.log" 2>&1; then
            summary+=("$revision $target: passed")
        else
            summary+=("$revision $target: FAILED (see $logs/${revision}_$target.log)")
            status=1
        fi
    done
done

printf '%s\n' "${summary[@]}"
exit "$status"
