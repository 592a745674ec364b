#!/usr/bin/env python3
"""Global-route congestion of the top by region, with its picture."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_sum import RAMP, colour, write_png, write_text  # noqa: E402

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def read_report(path):
    """Congested gcells of a global-route report: kind, box, overflow."""
    cells = []
    kind = None
    figures = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip().split()[0].lower()
            elif "comment:" in line:
                match = COMMENT.search(line)
                figures = tuple(int(value) for value in match.groups()) if match else None
            elif "bbox" in line:
                match = BOX.search(line)
                if not match or figures is None:
                    sys.exit(f"congestion_map: FAIL, unread entry in {path}: {line.strip()}")
                cells.append((kind, tuple(float(value) for value in match.groups()), figures[2]))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route")
    parser.add_argument("insts", help="insts.tsv of the same stage, for the slices' places")
    parser.add_argument("--lef-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    cells = read_report(args.report)
    slices = []
    with open(args.insts) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[2] == "BLOCK":
                x, y = float(fields[3]), float(fields[4])
                slices.append((x, y, x + args.lef_size[0], y + args.lef_size[1]))
    if not slices:
        sys.exit("congestion_map: FAIL, no slice in the instance list")
    spine_low = min(box[3] for box in slices if box[1] < args.die[1] / 2)
    spine_high = max(box[1] for box in slices if box[1] > args.die[1] / 2)

    # Sum the overflow by region and kind
    def region(x, y):
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in slices):
            return "over slices"
        if spine_low <= y <= spine_high:
            third = args.die[0] / 3
            return "spine, " + ("west third" if x < third else "middle third" if x < 2 * third else "east third")
        return "channels and edges"

    totals = {}
    for kind, (x0, y0, x1, y1), overflow in cells:
        key = (region((x0 + x1) / 2, (y0 + y1) / 2), kind)
        count, tracks = totals.get(key, (0, 0))
        totals[key] = (count + 1, tracks + overflow)
    print(f"congestion_map: {len(cells)} congested gcell edges, {sum(cell[2] for cell in cells)} tracks over")
    print("| region | direction | gcells | tracks over |")
    for (name, kind), (count, tracks) in sorted(totals.items()):
        print(f"| {name} | {kind} | {count} | {tracks} |")

    if args.png:
        scale = 3.0
        width, height = int(args.die[0] * scale) + 1, int(args.die[1] * scale) + 1
        grid = np.zeros((height, width))
        for kind, (x0, y0, x1, y1), overflow in cells:
            rows = slice(height - 1 - int(y1 * scale), height - int(y0 * scale))
            columns = slice(int(x0 * scale), int(x1 * scale) + 1)
            grid[rows, columns] += overflow
        image = np.full((height, width, 3), 24, np.uint8)
        for x0, y0, x1, y1 in slices:
            image[height - 1 - int(y1 * scale):height - int(y0 * scale), int(x0 * scale):int(x1 * scale)] = 70
        peak = max(grid.max(), 1.0)
        hot = grid > 0
        image[hot] = colour(0.25 + 0.75 * grid[hot] / peak)
        if args.title:
            write_text(image, args.title.upper(), 6, 6, 2)
        write_png(Path(args.png), image, {"Comment": f"global-route overflow, peak {peak:g} tracks a gcell edge; "
                                                    "written by scripts/congestion_map.py"})
        print(f"congestion_map: wrote {args.png}")


if __name__ == "__main__":
    main()
