#!/usr/bin/env python3
"""Run the sustained workload (+test=workload) at seeds 1 to N and give the spread of its issue rate.

Each seed's run must end with BENCH PASS and print FIGURE issues_per_cycle; a run that does
not, or that cannot start, makes the script fail. The bench prints the rate to three decimals,
so the count of seeds below the goal is the count that print less than it.
"""
import argparse
import concurrent.futures
import re
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE issues_per_cycle (\d+\.\d+)$")
RESULT = re.compile(r"^BENCH (PASS|FAIL)$")


def run(bench, period, seed):
    """One run of the workload at one seed: (seed, rate or None, result or None, status)."""
    args = [bench, "+test=workload", f"+period_ns={period}"]
    if seed is not None:
        args.append(f"+seed={seed}")
    try:
        done = subprocess.run(args, capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        return seed, None, None, str(error)
    rate = None
    result = None
    for line in done.stdout.splitlines():
        match = FIGURE.match(line.strip())
        if match:
            rate = float(match.group(1))
        match = RESULT.match(line.strip())
        if match:
            result = match.group(1)
    return seed, rate, result, done.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the bench's simulation binary")
    parser.add_argument("--period", required=True, help="clk period in ns")
    parser.add_argument("--seeds", type=int, required=True, help="run seeds 1 to this")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--goal", type=float, default=7.95)
    parser.add_argument("--out", required=True, help="table of seed, rate and result")
    options = parser.parse_args()

    seeds = [None] + list(range(1, options.seeds + 1))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        runs = list(pool.map(lambda seed: run(options.bench, options.period, seed), seeds))

    bad = [r for r in runs if r[1] is None or r[2] != "PASS"]
    with open(options.out, "w") as out:
        out.write("# Written by scripts/workload_seeds.py: +test=workload at period %s ns; "
                  "seed 'default' is the run with no +seed\n" % options.period)
        out.write("seed\tissues_per_cycle\tresult\n")
        for seed, rate, result, status in runs:
            out.write("%s\t%s\t%s\n" % ("default" if seed is None else seed,
                                        "-" if rate is None else "%.3f" % rate,
                                        result or "none (%s)" % status))
    if bad:
        for seed, rate, result, status in bad[:10]:
            print("workload-seeds: seed %s gave %s, %s (exit %s)" % (
                "default" if seed is None else seed,
                "no figure" if rate is None else "%.3f" % rate, result or "no result", status))
        print("workload-seeds: FAIL, %d of %d runs gave no figure or did not pass" % (len(bad), len(runs)))
        return 1

    default = runs[0][1]
    drawn = runs[1:]
    rates = [rate for _, rate, _, _ in drawn]
    low = min(drawn, key=lambda r: r[1])
    high = max(drawn, key=lambda r: r[1])
    below = [seed for seed, rate, _, _ in drawn if rate < options.goal]
    print("workload-seeds: period %s ns, default seed %.3f" % (options.period, default))
    print("workload-seeds: seeds 1 to %d: %.3f (seed %d) to %.3f (seed %d), mean %.3f, %d print below %.3f%s" % (
        options.seeds, low[1], low[0], high[1], high[0], sum(rates) / len(rates), len(below), options.goal,
        ": seeds " + " ".join(str(s) for s in below) if below else ""))
    print("workload-seeds: table in %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
