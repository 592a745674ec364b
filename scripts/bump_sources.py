#!/usr/bin/env python3
"""Bump feed points for the top's sign-off configuration."""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=50.0)
    args = parser.parse_args()
    width, height = args.die

    # Place the array as flow/scripts/top_pdn.tcl does, centred on the die
    columns = int((width - 10.0) / args.pitch) + 1
    rows = int((height - 10.0) / args.pitch) + 1
    first_column = (width - (columns - 1) * args.pitch) / 2
    first_row = (height - (rows - 1) * args.pitch) / 2

    # Feed each pad at nine points on the three M9 straps under it
    points = {"VDD": [], "VSS": []}
    for column in range(columns):
        net = "VDD" if column % 2 == 0 else "VSS"
        x_centre = first_column + column * args.pitch
        for row in range(rows):
            y_centre = first_row + row * args.pitch
            for dx in (-5.6, 0.0, 5.6):
                for dy in (-6.0, 0.0, 6.0):
                    points[net].append((x_centre + dx, y_centre + dy))

    # Print the TOML lines
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for index in range(0, len(points[net]), 9):
            group = points[net][index:index + 9]
            print("  " + ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in group) + ",")
        print("]")


if __name__ == "__main__":
    main()
