#!/usr/bin/env python3
"""Scan link cut in a copy of a netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import trace_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100, help="flop whose scan input is tied low")
    args = parser.parse_args()

    # Find the flop by tracing the good chain
    modules = trace_chains.parse([args.netlist])
    flops, _, _ = trace_chains.Tracer(modules).chain(args.top, args.chain)
    victim = flops[args.position]

    # Tie its SI low, so the flops behind it load constants
    text = open(args.netlist).read()
    name = re.escape("\\" + victim + " ") if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", victim) else re.escape(victim)
    statement = re.compile(r"(\s" + name + r"\s*\([^;]*?\.SI\()([^)]*)(\))", flags=re.S)
    text, count = statement.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        sys.exit(f"scan_cut_link: no SI pin found on {victim}")
    open(args.output, "w").write(text)
    print(f"scan_cut_link: chain {args.chain} cut before flop {args.position} ({victim})")


if __name__ == "__main__":
    main()
