#!/usr/bin/env bash
# Router check of a revision's routed database by the sign-off command, and one more route round for the nets that
# its markers name. The route rounds' own router has left a via of a rerouted net on a held net's wire without a
# marker (change order 1: a VIA23 of net1040 on the M2 of u_tail_array/_01404_), which the sign-off's routing check
# finds as a short.
#
# Usage: mend_round.sh CONFIG OUT [signoff -D settings...]
# OUT holds final.odb, .def, .v and .spef of the last round. The mend round writes into OUT/mend, whose files then
# replace those of OUT. The script fails when the check still finds a marker after the mend.
set -euo pipefail
config=$1
out=$2
shift 2

check() {
    rm -rf "$out/routing_check"
    signoff run "$config" -j 2 --only routing --out "$out/routing_check" "$@" > "$out/logs/routing_check.log" 2>&1 || true
    if ! grep -qE '^(PASS|FAIL) +routing ' "$out/logs/routing_check.log"; then
        echo "mend: the routing check gave no verdict, see $out/logs/routing_check.log" >&2
        exit 1
    fi
    # The routing is clean when every item of the check passes but the one on signoff/pending's rows, which fails
    # when a row names a routing failure that is no longer there. That item is left to the full sign-off.
    python3 - "$out/routing_check/report.json" <<'PY'
import json, sys
items = json.load(open(sys.argv[1]))["checks"]["routing"]["items"]
if not items:
    sys.exit("mend: the routing check listed no item")
failed = [item["name"] for item in items if item["status"] != "pass" and not item["name"].startswith("pending/")]
stale = [item["text"] for item in items if item["status"] != "pass" and item["name"].startswith("pending/")]
if failed:
    sys.exit(1)
for text in stale:
    print("mend: routing clean, but the sign-off will flag signoff/pending: " + text)
PY
}

mkdir -p "$out/logs" "$out/mend/reports"
if check "$@"; then
    : > "$out/mend/reports/rerouted.txt"
    : > "$out/mend/reports/changed_nets.txt"
    : > "$out/mend/reports/route_drc.rpt"
    echo "mend: no router marker"
    exit 0
fi

violations=$out/routing_check/routing/violations.txt
if [[ ! -s $violations ]]; then
    echo "mend: the routing check failed without markers in $violations" >&2
    exit 1
fi
# A marker names two nets, or a net and a cell ("inst:NAME"), whose pins stay where they are, so only the net is
# routed again
sed -nE 's/^[^:]+: (.+) at [-0-9.]+ [-0-9.]+ um$/\1/p' "$violations" | sed 's/ and /\n/g' | sort -u \
    | grep -v '^inst:' > "$out/mend/nets.txt" || true
if [[ $(wc -l < "$out/mend/nets.txt") -ne $(sed -nE 's/^[^:]+: (.+) at .*/\1/p' "$violations" | sed 's/ and /\n/g' | sort -u \
      | grep -vc '^inst:') || ! -s $out/mend/nets.txt ]]; then
    echo "mend: unread lines in $violations" >&2
    exit 1
fi
echo "mend: $(wc -l < "$out/mend/nets.txt") nets of $(wc -l < "$violations") markers routed again"

ECO_INPUT=$out/final.odb ECO_SPEF=$out/final.spef ECO_EDITS=flow/eco/mend_edits.tcl ECO_REROUTE=$out/mend/nets.txt \
  ECO_OUTPUT=$out/mend openroad -no_init -threads "${ECO_THREADS:-4}" -exit flow/eco/route_round.tcl \
  > "$out/logs/mend_round.log" 2>&1
for kind in odb def v spef; do
    cp "$out/mend/final.$kind" "$out/final.$kind"
done
if ! check "$@"; then
    echo "mend: markers remain after the mend round, see $out/routing_check/routing/violations.txt" >&2
    exit 1
fi
echo "mend: no router marker after the mend round"
