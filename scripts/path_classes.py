#!/usr/bin/env python3
"""Failing endpoints of a stage, sorted by path class."""
import argparse
import re
import sys

# Classes by startpoint and endpoint, first match wins
SLICE_CLASSES = [
    ("scan shift", lambda mode, start, end: mode == "shift"),
    ("ports", lambda mode, start, end: "/" not in end),
    ("cross-slice wakeup", lambda mode, start, end: re.match(r"wk_in_|held_bus_", start) is not None),
    ("kill and masks", lambda mode, start, end: re.match(r"kill_mask|clear_mask|kill_edge|clear_edge|held_kill|held_clear",
        start) is not None),
    ("dispatch", lambda mode, start, end: re.match(r"disp_|rst_n|reset_n_edge", start) is not None),
    ("own-slice loop", lambda mode, start, end: True),
]

TOP_CLASSES = [
    ("scan shift", lambda mode, start, end: mode == "shift"),
    ("ports", lambda mode, start, end: "/" not in start or "/" not in end),
    ("cross-slice wakeup", lambda mode, start, end: re.match(r"u_slice\d", start) is not None
        and re.match(r"u_slice\d", end) is not None),
    ("kill and masks", lambda mode, start, end: re.search(r"report_filter|kill|clear", start + end) is not None),
    ("dispatch", lambda mode, start, end: re.search(r"dispatch|lane|fifo|column_alloc|u_slice", start + end) is not None),
    ("other", lambda mode, start, end: True),
]


def read(path):
    mode = "shift" if path.endswith("_shift.tsv") else "func"
    header = ""
    rows = []
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[2:]
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                sys.exit(f"path_classes: FAIL, unparsed line in {path}: {line!r}")
            rows.append((mode, float(fields[0]), fields[1], fields[2]))
    if not header:
        sys.exit(f"path_classes: FAIL, no header line in {path}")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    classes = SLICE_CLASSES if args.level == "slice" else TOP_CLASSES

    table = {name: [] for name, _ in classes}
    for path in args.reports:
        header, rows = read(path)
        print(f"{path}: {header}, {len(rows)} endpoints")
        for mode, slack, start, end in rows:
            name = next(name for name, rule in classes if rule(mode, start, end))
            table[name].append((slack, start, end))

    print(f"{'class':<20} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name, _ in classes:
        rows = sorted(table[name])
        if rows:
            slack, start, end = rows[0]
            print(f"{name:<20} {len(rows):>9} {slack:>9.1f}  {start} -> {end}")
        else:
            print(f"{name:<20} {0:>9} {'':>9}")


if __name__ == "__main__":
    main()
