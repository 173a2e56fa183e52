#!/usr/bin/env python3
"""Writes the design description of a revision's source copy, with its paths and case folder inside the copy."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="the revision's source copy, relative to the project root")
    parser.add_argument("design", help="design description inside the copy, e.g. design.json")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    prefix = args.source.as_posix().rstrip("/") + "/"
    design = json.loads((args.source / args.design).read_text())

    def moved(path):
        if not (args.source / path).exists():
            sys.exit(f"revision_design: {path} is not in {args.source}")
        return prefix + path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = prefix + "tests/cases"
    if cases not in bench["data"]:
        sys.exit(f"revision_design: the bench reads no {cases}")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
