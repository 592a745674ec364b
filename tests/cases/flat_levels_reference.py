#!/usr/bin/env python3
# Flat run whose budgets count from both levels' registers

import argparse
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a flat run with one clock's budgets counted from the register "
                                             "nearest the mean over both levels, as before they were counted from "
                                             "the top's own.")
parser.add_argument("source", type=Path, help="flat run folder, such as build/checks/flat/func/SS")
parser.add_argument("target", type=Path)
parser.add_argument("--clock", required=True)
args = parser.parse_args()

# Copy the run's reports as they are
args.target.mkdir(parents=True, exist_ok=True)
for name in ("summary.tsv", "setup.rpt", "hold.rpt", "annotation.rpt"):
    shutil.copy2(args.source / name, args.target / name)

# Point the clock's counted row at the nearest register of both levels
lines = (args.source / "references.tsv").read_text().splitlines()
nearest = [line.split("\t") for line in lines[1:] if line.split("\t")[:2] == [args.clock, "levels"]]
if len(nearest) != 1:
    sys.exit(f"flat_levels_reference: no single levels row of {args.clock} in {args.source}/references.tsv")
changed = 0
for index, line in enumerate(lines[1:], 1):
    fields = line.split("\t")
    if fields[:2] == [args.clock, "counted"]:
        old = fields[2]
        fields[2:4] = nearest[0][2:4]
        lines[index] = "\t".join(fields)
        changed += 1
if not changed:
    sys.exit(f"flat_levels_reference: no counted row of {args.clock} in {args.source}/references.tsv")
(args.target / "references.tsv").write_text("\n".join(lines) + "\n")
print(f"flat_levels_reference: {args.clock} counts from {nearest[0][2]} in place of {old} in {args.target}")
