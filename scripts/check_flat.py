#!/usr/bin/env python3
# Flat timing and clock checks

import argparse
import math
import sys
from pathlib import Path

SUMMARY_FIELDS = {
    "setup_wns_ps": float,
    "setup_tns_ps": float,
    "setup_failing_endpoints": int,
    "hold_wns_ps": float,
    "hold_tns_ps": float,
    "hold_failing_endpoints": int,
    "unannotated_drivers": int,
    "unannotated_loaded_drivers": int,
    "partially_annotated_drivers": int,
}


class CheckError(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        values[fields[0]] = fields[1]
    for key, kind in SUMMARY_FIELDS.items():
        if key not in values:
            raise CheckError(f"{path}: no {key}")
        try:
            values[key] = kind(values[key])
        except ValueError:
            raise CheckError(f"{path}: {key} is '{values[key]}', not a number")
        if kind is float and not math.isfinite(values[key]):
            raise CheckError(f"{path}: {key} is {values[key]}")
    return values


def worst_path(report):
    """Start and end of the first path in a report_checks file."""
    start = end = "?"
    if report.is_file():
        for line in report.read_text().splitlines():
            if line.startswith("Startpoint:") and start == "?":
                start = line.split(":", 1)[1].strip()
            elif line.startswith("Endpoint:") and end == "?":
                end = line.split(":", 1)[1].strip()
                break
    return start, end


def read_references(path):
    """Rows of a flat run's references.tsv by clock and scope: register, arrival, mean and count."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "scope", "register", "arrival_ps", "mean_ps", "registers"]:
        raise CheckError(f"{path}: no header line")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[1] not in ("counted", "block", "levels"):
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        try:
            arrival, mean, count = float(fields[3]), float(fields[4]), int(fields[5])
        except ValueError:
            raise CheckError(f"{path}:{number}: no arrival at {fields[2]}")
        found.setdefault(fields[0], {}).setdefault(fields[1], []).append((fields[2], arrival, mean, count))
    for clock, scopes in found.items():
        for scope in ("counted", "block", "levels"):
            if scope not in scopes:
                raise CheckError(f"{path}: no {scope} row of {clock}")
    if not found:
        raise CheckError(f"{path}: no clock with port budgets")
    return found


def check_references(run, path, instances):
    """Where each clock's port budgets count from: the top's own register nearest their mean, as in sign-off."""
    failures = []
    for clock, scopes in sorted(read_references(path).items()):
        nearest, _, mean, count = scopes["block"][0]
        both, both_arrival, both_mean, both_count = scopes["levels"][0]
        for register, arrival, _, _ in scopes["counted"]:
            print(f"  {run} {clock}: budgets from {register} at {arrival:.1f} ps; mean {mean:.1f} ps over the "
                  f"top's {count} registers, {both_mean:.1f} ps over {both_count} of both levels (nearest "
                  f"{both} at {both_arrival:.1f} ps), so they start {arrival - both_arrival:+.1f} ps from there")
            if register.split("/")[0] in instances:
                failures.append(f"{run}: {clock} budgets count from {register}, inside a block instance")
            elif register != nearest:
                failures.append(f"{run}: {clock} budgets count from {register}, and the top's own register "
                                f"nearest their mean is {nearest}")
    return failures


def check_slack(args):
    failures = []
    counted = []
    print(f"{'run':<10} {'setup WNS':>10} {'TNS':>10} {'fail':>6} {'hold WNS':>10} {'TNS':>10} {'fail':>6} {'no parasitics':>12}")
    for run in args.runs:
        folder = args.folder / run
        try:
            summary = read_summary(folder / "summary.tsv")
        except CheckError as error:
            failures.append(str(error))
            print(f"{run:<10} no report")
            continue
        found = summary.get("instances", "").split(",")
        if sorted(found) != sorted(args.instances):
            failures.append(f"{run}: block instances {', '.join(found)}, expected {', '.join(args.instances)}")
        print(f"{run:<10} {summary['setup_wns_ps']:>10.1f} {summary['setup_tns_ps']:>10.1f} "
              f"{summary['setup_failing_endpoints']:>6} {summary['hold_wns_ps']:>10.1f} "
              f"{summary['hold_tns_ps']:>10.1f} {summary['hold_failing_endpoints']:>6} "
              f"{summary['unannotated_loaded_drivers']:>4} of {summary['unannotated_drivers']:<4}")
        for side, report in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            slack = summary[f"{side}_wns_ps"]
            if abs(slack) >= 1e6:
                failures.append(f"{run} {side}: no constrained path (slack {slack:g} ps)")
            elif slack < 0:
                start, end = worst_path(folder / report)
                failures.append(f"{run} {side} slack {slack:.1f} ps, worst path {start} -> {end}")
        counted.append(run)
        if summary["unannotated_loaded_drivers"]:
            failures.append(f"{run}: {summary['unannotated_loaded_drivers']} drivers with loads have no parasitics, "
                            f"see {folder / 'annotation.rpt'}")
        if summary["partially_annotated_drivers"]:
            failures.append(f"{run}: {summary['partially_annotated_drivers']} drivers partly annotated")

    # Port budgets both ways: from the top's own registers, and from both levels'
    print("port budgets, clock arrival midway between early and late")
    for run in counted:
        try:
            failures += check_references(run, args.folder / run / "references.tsv", args.instances)
        except CheckError as error:
            failures.append(str(error))
    return failures


def read_arrivals(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["level", "pin", "edge", "early_ps", "late_ps"]:
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
        try:
            early, late = float(fields[3]), float(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: no arrival at {fields[1]} ('{fields[3]}', '{fields[4]}')")
        if not (math.isfinite(early) and math.isfinite(late)):
            raise CheckError(f"{path}:{number}: no arrival at {fields[1]}")
        rows.append((fields[0], fields[1], early, late))
    if not rows:
        raise CheckError(f"{path}: no flop")
    return rows


def check_clock(args):
    failures = []
    for corner in sorted(set([args.latency_corner] + args.skew_corners)):
        path = args.folder / "func" / corner / "clock_arrival.tsv"
        try:
            rows = read_arrivals(path)
        except CheckError as error:
            failures.append(str(error))
            continue

        # Count flops by level, every level must have some
        print(f"{corner}: {len(rows)} flops on clk")
        print(f"  {'level':<10} {'flops':>6} {'first':>9} {'last':>9}   (late arrival, ps)")
        for level in args.levels:
            mine = [row for row in rows if row[0] == level]
            if not mine:
                failures.append(f"{corner}: no flop of {level} in {path}")
                continue
            print(f"  {level:<10} {len(mine):>6} {min(row[3] for row in mine):>9.1f} {max(row[3] for row in mine):>9.1f}")
        strangers = sorted({row[0] for row in rows} - set(args.levels))
        if strangers:
            failures.append(f"{corner}: flops of unexpected levels {', '.join(strangers)}")

        # Judge latency and skew on the late arrival
        ranked = sorted(rows, key=lambda row: row[3])
        earliest, latest = ranked[0], ranked[-1]
        skew = latest[3] - earliest[3]
        print("  latest flops")
        for row in ranked[-args.show:][::-1]:
            print(f"    {row[3]:7.1f} ps  {row[1]}")
        print("  earliest flops")
        for row in ranked[:args.show]:
            print(f"    {row[3]:7.1f} ps  {row[1]}")
        if corner == args.latency_corner:
            verdict = "PASS" if latest[3] <= args.max_latency else "FAIL"
            print(f"  insertion delay {latest[3]:.1f} ps, at most {args.max_latency:g}: {verdict}")
            if verdict == "FAIL":
                over = [row for row in ranked if row[3] > args.max_latency]
                failures.append(f"{corner}: insertion delay {latest[3]:.1f} ps at {latest[1]} "
                                f"over {args.max_latency:g} ps ({len(over)} flops)")
        if corner in args.skew_corners:
            middles = [(row[2] + row[3]) / 2 for row in rows]
            verdict = "PASS" if skew <= args.max_skew else "FAIL"
            print(f"  skew {skew:.1f} ps, at most {args.max_skew:g}: {verdict} "
                  f"(midway between early and late arrival: {max(middles) - min(middles):.1f} ps)")
            if verdict == "FAIL":
                failures.append(f"{corner}: skew {skew:.1f} ps, {earliest[1]} to {latest[1]}, "
                                f"over {args.max_skew:g} ps")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold flat timing reports to the specification's targets.")
    commands = parser.add_subparsers(dest="command", required=True)

    slack = commands.add_parser("slack", help="setup and hold slack of every run")
    slack.add_argument("folder", type=Path)
    slack.add_argument("--runs", nargs="+", required=True, help="MODE/CORNER folders")
    slack.add_argument("--instances", nargs="+", required=True, help="block instances that the run must annotate")

    clock = commands.add_parser("clock", help="insertion delay and skew of clk")
    clock.add_argument("folder", type=Path)
    clock.add_argument("--latency-corner", default="SS")
    clock.add_argument("--skew-corners", nargs="+", default=["SS", "FF"])
    clock.add_argument("--max-latency", type=float, required=True, help="ps")
    clock.add_argument("--max-skew", type=float, required=True, help="ps")
    clock.add_argument("--levels", nargs="+", required=True)
    clock.add_argument("--show", type=int, default=5, help="flops to list at each end")

    args = parser.parse_args()
    print(f"check_flat: {args.command} in {args.folder}")
    if args.command == "slack":
        failures = check_slack(args)
    else:
        failures = check_clock(args)

    for failure in failures:
        print(f"  {failure}")
    print(f"check_flat {args.command}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
