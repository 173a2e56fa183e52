#!/usr/bin/env bash
# Sign-off of both levels of the base and of both revisions, then the project's own checks. Every step runs, the
# summary gives each verdict, and the exit status is 0 only when every level of every revision reads SIGNOFF PASS
# and every own check passed.
set -u
cd "$(dirname "$0")/.."

# Each sign-off run takes SIGNOFF_THREADS cores, and at most SIGNOFF_PARALLEL of them run at once. The own checks run
# beside them, one chain for the base and one for each revision.
threads=${SIGNOFF_THREADS:-4}
parallel=${SIGNOFF_PARALLEL:-3}
# SIGNOFF_RECORD=1 renews runs/signoff.csv after a change that moves the main figures
record=()
if [[ "${SIGNOFF_RECORD:-0}" == 1 ]]; then
    record=(--record)
fi
logs=build/signoff/logs
results=$logs/results
rm -rf "$results"
mkdir -p "$results"

# $1: configuration name. Writes its summary line to the results folder.
sign_off() {
    local design=$1 verdict
    signoff run "signoff/$design.toml" -j "$threads" "${record[@]}" --out "build/signoff/$design" > "$logs/$design.log" 2>&1
    verdict=$(grep -E '^SIGNOFF ' "$logs/$design.log" | tail -n 1)
    echo "$design: ${verdict:-no verdict, see $logs/$design.log}" > "$results/$design"
}

# $1: label, then make's target and arguments. Three chains of own checks run beside the sign-off runs, one core
# each by default (CHECKS_JOBS).
own_check() {
    local label=$1
    shift
    local not_applicable
    if make --no-print-directory CHECKS_JOBS="${CHECKS_JOBS:-1}" "$@" > "$logs/$label.log" 2>&1; then
        # A check with nothing to judge says so in its log ("NAME: NOT APPLICABLE, reason"), and the summary names it:
        # a target whose every check had nothing to judge reads not applicable, not passed
        not_applicable=$(grep -oE '^[a-z_]+: NOT APPLICABLE' "$logs/$label.log" | cut -d : -f 1 | paste -sd , -)
        if [[ -z $not_applicable ]]; then
            echo "$label: passed" > "$results/$label"
        elif grep -qE '^[a-z_]+: PASS' "$logs/$label.log"; then
            echo "$label: passed ($not_applicable not applicable)" > "$results/$label"
        else
            echo "$label: not applicable ($not_applicable)" > "$results/$label"
        fi
    else
        echo "$label: FAILED (see $logs/$label.log)" > "$results/$label"
    fi
}

# $@: configuration names, run at most $parallel at a time. Called in a subshell, so that only its own runs count.
sign_off_group() {
    local design
    for design in "$@"; do
        while (( $(jobs -rp | wc -l) >= parallel )); do
            wait -n
        done
        sign_off "$design" &
    done
    wait
}

# Own checks of the base. The drop at the feed points reads the cluster's sign-off run, so it comes after it.
base_checks() {
    local target
    for target in own-checks scan-shift four-state-reset check-reset-cones; do
        own_check "$target" "$target"
    done
}

# Own checks of each revision on its own netlists and SPEF. The ECO reserve belongs to the base, which the revisions
# spend, so it is left out here.
revision_checks() {
    local revision=$1 engine cluster cluster_odb target
    local eco1=build/eco_flow/eco1 eco2=build/eco_flow/eco2
    if [[ $revision == eco1 ]]; then
        engine=$eco1 cluster=build/rxe_cluster cluster_odb=build/rxe_cluster/final.odb
    else
        engine=$eco1 cluster=$eco2 cluster_odb=$eco2/rxe_cluster.odb
    fi
    local paths=(CHECKS_BUILD="build/checks_$revision" SIM_BUILD="build/checks_sim_$revision"
                 CHECKS_ENGINE_NETLIST="$engine/final.v" CHECKS_ENGINE_SPEF="$engine/final.spef"
                 CHECKS_ENGINE_ODB="$engine/final.odb"
                 CHECKS_CLUSTER_NETLIST="$cluster/final.v" CHECKS_CLUSTER_SPEF="$cluster/final.spef"
                 CHECKS_CLUSTER_ODB="$cluster_odb"
                 SIM_ENGINE_NETLIST="$engine/final.v" SIM_CLUSTER_NETLIST="$cluster/final.v")
    for target in check-flat-timing check-insertion-delay check-slvt-share check-utilization-channels check-clock-slew \
                  scan-shift four-state-reset-engine four-state-reset-cluster; do
        own_check "${revision}_$target" "$target" "${paths[@]}"
    done
    make --no-print-directory "$revision-src" > "$logs/${revision}_src.log" 2>&1
    own_check "${revision}_check-reset-cones" check-reset-cones CHECKS_BUILD="build/checks_$revision" \
        RESET_CONES_SOURCES="build/$revision/src"
}

base_checks &
checks_base=$!
revision_checks eco1 &
checks_eco1=$!
revision_checks eco2 &
checks_eco2=$!

# The engines ahead of the clusters, whose levels check reads the engine's verdict
( sign_off_group rxe_engine rxe_engine_eco1 rxe_engine_eco2 )
( sign_off_group rxe_cluster rxe_cluster_eco1 rxe_cluster_eco2 )
own_check check-feed-drop check-feed-drop
wait "$checks_base" "$checks_eco1" "$checks_eco2"

# Summary in a fixed order
status=0
for name in rxe_engine rxe_cluster rxe_engine_eco1 rxe_cluster_eco1 rxe_engine_eco2 rxe_cluster_eco2 \
            own-checks scan-shift four-state-reset check-reset-cones check-feed-drop \
            eco1_check-flat-timing eco1_check-insertion-delay eco1_check-slvt-share eco1_check-utilization-channels \
            eco1_check-clock-slew eco1_scan-shift eco1_four-state-reset-engine eco1_four-state-reset-cluster \
            eco1_check-reset-cones \
            eco2_check-flat-timing eco2_check-insertion-delay eco2_check-slvt-share eco2_check-utilization-channels \
            eco2_check-clock-slew eco2_scan-shift eco2_four-state-reset-engine eco2_four-state-reset-cluster \
            eco2_check-reset-cones; do
    if [[ ! -f $results/$name ]]; then
        echo "$name: no result"
        status=1
        continue
    fi
    line=$(cat "$results/$name")
    echo "$line"
    case $line in
        *": SIGNOFF PASS "*|*": passed"|*": passed ("*|*": not applicable ("*) ;;
        *) status=1 ;;
    esac
done
exit "$status"
