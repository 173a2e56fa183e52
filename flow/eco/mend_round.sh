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
    # A check whose failures the pending list names reads OPEN, not FAIL: the items below decide either way
    if ! grep -qE '^(PASS|FAIL|OPEN) +routing ' "$out/logs/routing_check.log"; then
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
# routed again. The supply nets keep their straps and rails: a marker between a supply and a signal net reroutes the
# signal net. The check names nets without the escapes that the database keeps in names with brackets
# (g_slice[2].u_event_slice.evt_data[9] is g_slice\[2\].u_event_slice.evt_data\[9\] there, as in the DEF), so each name
# is looked up among the DEF's nets. Change order 2's mend round in the layout run of ca4b0b8 stopped on both.
python3 - "$violations" "$out/final.def" "$out/mend/nets.txt" <<'PY'
import re, sys
violations, def_path, out_path = sys.argv[1:]
names = set()
for line in open(violations):
    match = re.match(r"^[^:]+: (.+) at [-0-9.]+ [-0-9.]+ um$", line.rstrip("\n"))
    if not match:
        sys.exit(f"mend: unread line in {violations}: {line.rstrip()}")
    names.update(match.group(1).split(" and "))
nets = {}
in_nets = False
for line in open(def_path):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        name = line.split()[1]
        nets[name.replace("\\", "")] = name
routed = set()
for name in sorted(names):
    if name.startswith("inst:") or name in ("VDD", "VSS"):
        continue
    if name not in nets:
        sys.exit(f"mend: net {name} of {violations} is not among the nets of {def_path}")
    routed.add(nets[name])
if not routed:
    sys.exit(f"mend: no signal net in {violations}")
open(out_path, "w").write("".join(name + "\n" for name in sorted(routed)))
PY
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
