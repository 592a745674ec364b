#!/usr/bin/env python3
"""Top's own virus power by group, from a sign-off run's power table."""

import argparse
import collections
import csv
import re
import sys

REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|split|wire|input|output|port_buffer|hold)\d")
HOLD = re.compile(r"^hold\d")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CLOCK = re.compile(r"^(clkbuf|clkload|clock_|cts_)")


def group_of(name, cell):
    """Name the power group of one instance."""
    if "/" in name or cell.startswith("iq_slice"):
        return "slices"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL", "FILL")):
        return "fill and taps"
    if CLOCK.match(name) or cell.startswith("ICG"):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    if HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run of the top")
    args = parser.parse_args()
    totals = collections.Counter()
    counts = collections.Counter()
    with open(args.table) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            try:
                total = float(row["total_w"])
            except (KeyError, ValueError):
                sys.exit(f"power_groups: FAIL, unread row {row}")
            group = group_of(row["instance"], row["cell"])
            totals[group] += total
            counts[group] += 1
    if not counts["slices"]:
        sys.exit("power_groups: FAIL, no slice instance in the table")
    own = sum(value for group, value in totals.items() if group != "slices")
    print("| group | cells | mW | share of the top's own |")
    for group in ["clock network", "registers", "logic", "repair buffers", "hold buffers", "fill and taps"]:
        print(f"| {group} | {counts[group]} | {1e3 * totals[group]:.2f} | {100 * totals[group] / own:.1f}% |")
    print(f"| top's own | {sum(counts[g] for g in counts if g != 'slices')} | {1e3 * own:.2f} | |")
    print(f"| slices | {counts['slices']} | {1e3 * totals['slices']:.2f} | |")


if __name__ == "__main__":
    main()
