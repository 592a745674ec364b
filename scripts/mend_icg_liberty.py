#!/usr/bin/env python3
# Clock gate arcs without their condition

import argparse
import re
import sys
from pathlib import Path

# The falling-only arc of each ASAP7 clock gate (ICG) carries the condition
# (ENA) + (!ENA * SE). With scan_en held high, OpenSTA and OpenROAD take it
# as the only arc and drop the default one, so the gate passes no rising edge
# and every register behind it loses its clock. Sign-off mends the kit's files
# in the same way before it times a layout.
CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

parser = argparse.ArgumentParser(description="Copy a Liberty file without the condition of each clock gate's "
                                             "falling-only arc.")
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
args = parser.parse_args()

text, count = CONDITION.subn(r"\1", args.source.read_text())
if not count:
    sys.exit(f"mend_icg_liberty: FAIL, no clock gate arc with the condition in {args.source}")
args.target.parent.mkdir(parents=True, exist_ok=True)
args.target.write_text(text)
print(f"mend_icg_liberty: {count} clock gate arcs without their condition in {args.target}")
