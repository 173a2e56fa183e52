#!/usr/bin/env bash
# Applies the ECO patches to copies of the frozen RTL, lints each revision and counts the cells that each one adds
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patches=$(realpath "${1:-$root/eco}")
out=$root/build/eco_rtl/check

if [[ -z "${FLOW_HOME:-}" ]]; then
  echo "FAIL: FLOW_HOME is not set, so the ASAP7 Liberty files can't be found"
  exit 1
fi
lib=$FLOW_HOME/platforms/asap7/lib/NLDM

for tool in patch yosys verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool is not installed"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# Patched copies
# ECO 2 is built on ECO 1, so its copy takes both patches in order.
for revision in base eco1 eco2; do
  mkdir -p "$out/$revision"
  cp -r "$root/rtl" "$out/$revision/"
done

apply() {
  local patch_file=$patches/$1/rtl.patch
  [[ -f "$patch_file" ]] || { echo "FAIL: $patch_file is missing"; exit 1; }
  if ! (cd "$out/$2" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file" > "$out/$2/patch_$1.log" 2>&1); then
    cat "$out/$2/patch_$1.log"
    echo "FAIL: $1/rtl.patch does not apply to the $2 copy"
    exit 1
  fi
  if [[ -n "$(find "$out/$2" -name '*.rej' -o -name '*.orig')" ]]; then
    echo "FAIL: $1/rtl.patch left rejected or shifted hunks in the $2 copy"
    exit 1
  fi
}

apply eco1 eco1
apply eco1 eco2
apply eco2 eco2

# Models for lint
# The clock gate is a kit cell, so lint gets a latch model of it. The SRAMs use the testbench's models.
cat > "$out/clock_gate_model.sv" << 'EOF'
/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA || SE;
  end
  assign GCLK = CLK && enable_latched;
endmodule
EOF

cluster_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
engine_files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('designs/rxe_engine.json'))['files']))")

lint() {
  local revision=$1
  local top=$2
  local files=$3
  if ! (cd "$out/$revision" && verilator --lint-only -Wall --top-module "$top" "$out/clock_gate_model.sv" \
        "$root"/tb/macros/*.sv $files > "lint_$top.log" 2>&1); then
    cat "$out/$revision/lint_$top.log"
    echo "FAIL: lint of $top in $revision"
    exit 1
  fi
  echo "lint $revision $top clean (verilator -Wall)"
}

for revision in base eco1 eco2; do
  lint "$revision" rxe_engine "$engine_files"
  lint "$revision" rxe_cluster "$cluster_files"
done

# Synthesis
# Each level and each changed module is synthesized flat and counted three times: as Yosys's own gates before ABC
# (structural), after ABC's generic gate mapping, and mapped to the ASAP7 LVT cells at the slow corner. ABC restructures
# whole modules, so its counts can move by a few hundred cells for a small change, and the structural count is the
# steadiest measure of what a patch adds. The engine stays a black box in the cluster, as in the hardened flow.
sequential=$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
combinational="-liberty $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
combinational+=" -liberty $lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz"
combinational+=" -liberty $lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz"
combinational+=" -liberty $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
macros="$lib/fakeram7_256x32.lib $lib/fakeram_256x64.lib $lib/fakeram7_64x256.lib"

synthesize() {
  local revision=$1
  local top=$2
  local files=$3
  local options=$4
  local name=$5
  (cd "$out/$revision" && yosys -q -l "synth_$name.log" -p "
    read_liberty -lib $sequential
    read_liberty -lib $macros
    read_slang $files --top $top $options
    synth -flatten -noabc -top $top
    tee -q -o stat_${name}_structural.txt stat
    abc
    opt -fast
    tee -q -o stat_${name}_generic.txt stat
    dfflibmap -liberty $sequential
    abc $combinational
    opt_clean
    tee -q -o stat_${name}_asap7.txt stat
  " > /dev/null) || { echo "FAIL: synthesis of $name in $revision"; exit 1; }
}

for revision in base eco1 eco2; do
  synthesize "$revision" rxe_engine "$engine_files" "" engine
  synthesize "$revision" rxe_cluster "$cluster_files" "--blackboxed-module rxe_engine" cluster
  synthesize "$revision" rxe_tail_array "$engine_files" "" tail_array
  synthesize "$revision" rxe_engine_config "$engine_files" "" engine_config
  synthesize "$revision" rxe_event_arbiter "$cluster_files" "" event_arbiter
done

# Counts against the revision before
python3 - "$out" << 'EOF'
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])


def count(revision, name, mapping):
    path = out / revision / f"stat_{name}_{mapping}.txt"
    text = path.read_text()
    top = {"engine": "rxe_engine", "cluster": "rxe_cluster"}.get(name, "rxe_" + name)
    section = re.search(rf"=== {top} ===(.*?)(?:\n===|\Z)", text, re.S)
    if not section:
        sys.exit(f"FAIL: no section for {top} in {path}")
    body = section.group(1)
    cells = re.search(r"^\s*(\d+)\s+cells$", body, re.M)
    if not cells:
        sys.exit(f"FAIL: no cell count in {path}")
    flops = sum(int(n) for n, cell in re.findall(r"^\s*(\d+)\s+(\S+)$", body, re.M)
                if re.search(r"DFF|DHL|DLL", cell))
    return int(cells.group(1)), flops


rows = [
    ("engine", "eco1", "ECO 1, whole engine"),
    ("tail_array", "eco1", "ECO 1, rxe_tail_array"),
    ("engine_config", "eco1", "ECO 1, rxe_engine_config"),
    ("cluster", "eco1", "ECO 1, cluster without engines"),
    ("cluster", "eco2", "ECO 2, cluster without engines"),
    ("event_arbiter", "eco2", "ECO 2, rxe_event_arbiter"),
]
before = {"eco1": "base", "eco2": "eco1"}

mappings = ("structural", "generic", "asap7")
# Each group gives the cells of the revision before, then the cells and flops that the patch adds
lines = [f"{'change':38}" + "".join(f"{m:>11} {'added':>6} {'flops':>6}" for m in mappings)]
for name, revision, label in rows:
    fields = ""
    for mapping in mappings:
        old_cells, old_flops = count(before[revision], name, mapping)
        new_cells, new_flops = count(revision, name, mapping)
        fields += f"{old_cells:>11} {new_cells - old_cells:>+6} {new_flops - old_flops:>+6}"
    lines.append(f"{label:38}{fields}")

report = "\n".join(lines)
(out / "counts.txt").write_text(report + "\n")
print(report)
EOF

echo "PASS: both patches apply, lint is clean and the counts are in $out/counts.txt"
