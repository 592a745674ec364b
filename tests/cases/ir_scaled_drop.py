#!/usr/bin/env python3
# Deeper static drop in a voltage file

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Scale the drop of every point of a VDD voltage file.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--supply", type=float, required=True, help="V")
parser.add_argument("--factor", type=float, required=True)
args = parser.parse_args()

# Copy the file, each point's drop from the supply times the factor
points = 0
with open(args.source, newline="") as source, open(args.target, "w", newline="") as target:
    reader = csv.reader(source)
    writer = csv.writer(target, lineterminator="\n")
    writer.writerow(next(reader))
    for row in reader:
        row[5] = f"{args.supply - (args.supply - float(row[5])) * args.factor:.6f}"
        writer.writerow(row)
        points += 1

if not points:
    sys.exit(f"ir_scaled_drop: no point in {args.source}")
print(f"ir_scaled_drop: {points} points of {args.source} with {args.factor:g} times the drop into {args.target}")
