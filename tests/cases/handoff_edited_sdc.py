#!/usr/bin/env python3
# Resolved constraints with one reference register or one budget changed

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a resolved SDC with one reference register or one budget changed.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--reference", nargs=2, metavar=("CLOCK", "REGISTER"),
                    help="count every budget of CLOCK from REGISTER, comments and table too")
parser.add_argument("--reference-from", nargs=2, metavar=("CLOCK", "FILE"),
                    help="count every budget of CLOCK from the register that another resolved FILE names")
parser.add_argument("--budget", nargs=3, metavar=("PORTS", "SIDE", "PS"),
                    help="give the budget of the group whose port patterns start with PORTS a new -max or -min")
args = parser.parse_args()
if not args.reference and not args.reference_from and not args.budget:
    sys.exit("handoff_edited_sdc: give --reference, --reference-from or --budget")


def register_of(text, clock, path):
    found = re.search(rf"-clock {re.escape(clock)} -reference_pin \[get_pins \{{?([^{{}}\s]+)\}}?\]", text)
    if not found:
        sys.exit(f"handoff_edited_sdc: no budget of {clock} in {path}")
    return found.group(1)


text = open(args.source).read()
changed = 0

# Take the register from the other file
if args.reference_from:
    clock, other = args.reference_from
    args.reference = [clock, register_of(open(other).read(), clock, other)]
    print(f"handoff_edited_sdc: {other} counts {clock} from {args.reference[1]}")

# Swap the register of a clock wherever the file names it
if args.reference:
    clock, register = args.reference
    old = register_of(text, clock, args.source)
    if old == register:
        sys.exit(f"handoff_edited_sdc: {clock} already counts from {register}")
    changed = text.count(old)
    text = text.replace(old, register)
    print(f"handoff_edited_sdc: {clock} counts from {register} in place of {old}, {changed} places")

# Change one delay value of one port group
if args.budget:
    ports, side, value = args.budget
    pattern = re.compile(rf"^(set_(?:input|output)_delay .* -{side} )(\S+)( \[get_ports \{{?{re.escape(ports)}.*)$", re.M)
    lines = pattern.findall(text)
    if not lines:
        sys.exit(f"handoff_edited_sdc: no -{side} budget of ports {ports}* in {args.source}")
    old = lines[0][1]
    text, changed = pattern.subn(lambda match: match.group(1) + value + match.group(3), text)
    print(f"handoff_edited_sdc: -{side} of {ports}* set to {value} in place of {old}, {changed} lines")

open(args.target, "w").write(text)
print(f"handoff_edited_sdc: wrote {args.target}")
