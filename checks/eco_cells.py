#!/usr/bin/env python3
"""Cells added, removed, resized and moved by an ECO, between the base's final layout and the revision's."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Linhares-RXE specification, ECO reserve: cells that each change order may add or move. A resized cell counts as
# changed too, and a cell both resized and moved counts once.
LIMITS = {"engine": 300, "top": 400}

# Fill is removed and placed again by every round, so it is not counted.
FILL_MASTER = re.compile(r"^(FILLER|FILLERxp5|DECAP)")

DUMP_TCL = """
read_db {database}
set channel [open {output} w]
foreach inst [[ord::get_db_block] getInsts] {{
  puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
}}
close $channel
"""


def read_def(path):
    """Instance name to (master, x, y, orientation) from the COMPONENTS section."""
    cells = {}
    inside = False
    record = ""
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(r"^COMPONENTS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", record)
            if not match:
                raise SystemExit(f"eco_cells: unparsed component in {path}: {record.strip()[:120]}")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
            if not place:
                raise SystemExit(f"eco_cells: component {match.group(1)} in {path} is not placed")
            cells[match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
            record = ""
    if not inside:
        raise SystemExit(f"eco_cells: no COMPONENTS section in {path}")
    return cells


def read_odb(path):
    """The same table from a database, dumped by an OpenROAD session."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        output = os.path.join(folder, "cells.txt")
        with open(script, "w") as stream:
            stream.write(DUMP_TCL.format(database=os.path.abspath(path), output=output))
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script],
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.exists(output):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            raise SystemExit(f"eco_cells: OpenROAD could not read {path}")
        cells = {}
        with open(output) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 5:
                    raise SystemExit(f"eco_cells: unparsed line from {path}: {line.strip()}")
                name, master, x, y, orient = fields
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        raise SystemExit(f"eco_cells: no instances in {path}")
    return cells


def read_layout(path):
    if not os.path.exists(path):
        raise SystemExit(f"eco_cells: {path} not found")
    return read_odb(path) if path.endswith(".odb") else read_def(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final database or DEF of the base")
    parser.add_argument("revision", help="final database or DEF of the revision")
    parser.add_argument("--level", choices=sorted(LIMITS), required=True)
    parser.add_argument("--limit", type=int, help="cells added, moved or resized at most (default: the level's)")
    parser.add_argument("--report", help="file for the figures and the lists of cells")
    args = parser.parse_args()
    limit = LIMITS[args.level] if args.limit is None else args.limit

    base = {name: cell for name, cell in read_layout(args.base).items() if not FILL_MASTER.match(cell[0])}
    revision = {name: cell for name, cell in read_layout(args.revision).items() if not FILL_MASTER.match(cell[0])}

    added = sorted(set(revision) - set(base))
    removed = sorted(set(base) - set(revision))
    common = sorted(set(base) & set(revision))
    resized = [name for name in common if base[name][0] != revision[name][0]]
    moved = [name for name in common if base[name][1:] != revision[name][1:]]
    counted = len(added) + len(set(moved) | set(resized))

    lines = [
        f"level {args.level}: {len(base)} cells in the base, {len(revision)} in the revision (fill left out)",
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"added, moved or resized {counted}, limit {limit}",
    ]
    listing = [f"added {name} {revision[name][0]}" for name in added]
    listing += [f"removed {name} {base[name][0]}" for name in removed]
    listing += [f"resized {name} {base[name][0]} {revision[name][0]}" for name in resized]
    listing += [f"moved {name} {base[name][1]} {base[name][2]} {revision[name][1]} {revision[name][2]}"
                for name in moved]
    for line in lines:
        print(f"eco_cells: {line}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines + listing) + "\n")

    if counted > limit:
        print(f"eco_cells: FAIL, {counted} cells added, moved or resized at the {args.level} level, over the limit "
              f"of {limit}")
        return 1
    print(f"eco_cells: PASS, {counted} cells added, moved or resized at the {args.level} level, limit {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
