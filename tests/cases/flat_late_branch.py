#!/usr/bin/env python3
# Late clock branch in a flat clock-arrival table

import argparse
import sys

parser = argparse.ArgumentParser(description="Delay the clock of every flop of one level in a clock_arrival.tsv.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--level", required=True, help="top or a slice instance")
parser.add_argument("--delay", type=float, required=True, help="ps added to early and late arrival")
args = parser.parse_args()

# Copy the table, moving the level's arrivals
moved = 0
with open(args.source) as source, open(args.target, "w") as target:
    target.write(source.readline())
    for line in source:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == args.level:
            fields[3] = f"{float(fields[3]) + args.delay:.6f}"
            fields[4] = f"{float(fields[4]) + args.delay:.6f}"
            moved += 1
        target.write("\t".join(fields) + "\n")

if not moved:
    sys.exit(f"flat_late_branch: no flop of {args.level} in {args.source}")
print(f"flat_late_branch: {moved} flops of {args.level} moved by {args.delay:g} ps into {args.target}")
