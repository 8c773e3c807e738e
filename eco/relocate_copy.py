#!/usr/bin/env python3
# Threshold copy relocation

import json
import sys
from pathlib import Path

CASE_PATH = '"tests/cases/"'


def main():
    copy = Path(sys.argv[1])
    prefix = copy.as_posix().rstrip("/") + "/"
    design_path = copy / "design.json"
    bench_path = copy / "tb" / "majuro_adt_tb.sv"
    design = json.loads(design_path.read_text())
    bench = bench_path.read_text()

    # Refuse a bench that was relocated already or reads its cases elsewhere
    if bench.count(CASE_PATH) != 1:
        print(f"relocate_copy: {bench_path} must name {CASE_PATH} exactly once", file=sys.stderr)
        return 1

    # signoff reads the paths of a design.json from the project root and runs
    # the bench there, so the copy's sources, bench and cases take its prefix.
    # The specification and the flow settings stay those of the main tree.
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    design["model"] = prefix + design["model"]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [prefix + name for name in design["bench"][key]]
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"relocate_copy: {design_path} names {len(design['files'])} RTL files under {prefix}")

    # Point the bench at the copy's cases
    bench_path.write_text(bench.replace(CASE_PATH, f'"{prefix}tests/cases/"'))
    print(f"relocate_copy: {bench_path} reads its cases from {prefix}tests/cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
