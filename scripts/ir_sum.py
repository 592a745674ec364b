#!/usr/bin/env python3
# IR-drop sum across the levels and IR maps

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path


def read_supply(log):
    """Supply voltage that the solver states in its log."""
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", need(log).read_text())
    if not match:
        raise CheckError(f"{log}: no supply voltage line")
    return float(match.group(1))


def read_voltages(path):
    """Coordinates in um and voltage of every point of a solver's voltage file."""
    xs, ys, volts = [], [], []
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot parse {row}")
    if not volts:
        raise CheckError(f"{path}: no point")
    return np.array(xs), np.array(ys), np.array(volts)


def read_power(log):
    """Total power in watts that the solver states in its log."""
    match = re.search(r"Total power\s*:\s*(\S+)\s*W", need(log).read_text())
    if not match:
        raise CheckError(f"{log}: no total power line")
    return float(match.group(1))


def read_solver_power(script, names):
    """Power in watts that the IR solver was given for the named instances, from its own script."""
    text = need(script).read_text()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    if not match:
        raise CheckError(f"{script}: no list of instance power")
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    found = {}
    for name, watts in zip(tokens[::2], tokens[1::2]):
        if name in names:
            found[name] = float(watts)
    return found


def drop_of(rail, volts, supply):
    """Static drop in volts, positive, from the supply on VDD and from ground on VSS."""
    return supply - volts if rail == "VDD" else volts


def read_def(path, master=None):
    """Database units, die area and the placed instances of one master."""
    units, die, instances = None, None, {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(need(path)) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                if master is None:
                    break
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and master is not None:
                match = pattern.match(line)
                if match and match.group(2) == master:
                    instances[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    placed = {name: (x * scale, y * scale, orient) for name, (x, y, orient) in instances.items()}
    return die, placed


def outlines(placed, width, height):
    """Outline in um of each placed instance, turned by its orientation."""
    boxes = {}
    for name, (x, y, orient) in placed.items():
        turned = orient in ("E", "W", "FE", "FW")
        boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height))
    return boxes


def sort_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def run_sum(args):
    failures = []
    top_ir = args.top / "ir"
    block_ir = args.block_run / "ir"

    # Place each block instance in the top
    block_die, _ = read_def(args.block_run / "layout" / "final.def")
    width, height = block_die[2] - block_die[0], block_die[3] - block_die[1]
    _, placed = read_def(args.top / "layout" / "final.def", master=args.block)
    if not placed:
        raise CheckError(f"{args.top / 'layout' / 'final.def'}: no instance of {args.block}")
    boxes = outlines(placed, width, height)
    print(f"ir_sum: {len(boxes)} instances of {args.block}, {width:.2f} by {height:.2f} um")

    # Each instance must draw current in the top's solution, or the drop
    # at its pins leaves out the block's own load on the top's grid. The
    # power run lists a hardened block at 0 mW and the IR run adds the
    # block's own power, so the solver's own list is read.
    block_power = read_power(block_ir / "VDD.log")
    loads = read_solver_power(top_ir / "VDD.tcl", set(boxes))
    for name in sorted(boxes, key=sort_key):
        if name not in loads:
            failures.append(f"{name}: not in the top's IR solver input")
        elif loads[name] <= 0:
            failures.append(f"{name}: drawn at {loads[name] * 1e3:g} mW in the top's power and IR runs, "
                            f"against {block_power * 1e3:.2f} mW in the block's own run")
    print(f"ir_sum: block's own run draws {block_power * 1e3:.2f} mW, the top loads each instance with "
          + ", ".join(f"{loads.get(name, float('nan')) * 1e3:g}" for name in sorted(boxes, key=sort_key)) + " mW")

    # Hold both runs to the supply that the limits assume
    supply = args.supply
    for level, folder in (("top", top_ir), ("block", block_ir)):
        solved = read_supply(folder / "VDD.log")
        if abs(solved - supply) > 1e-6:
            failures.append(f"{level}: VDD solved at {solved:g} V, not {supply:g} V")

    rows = []
    for rail in RAILS:
        # Take the block's own worst drop, anywhere in it
        _, _, volts = read_voltages(block_ir / f"{rail}.voltage.csv")
        block_worst = float(drop_of(rail, volts, supply).max())

        # Take the top's worst drop under each instance's outline
        xs, ys, volts = read_voltages(top_ir / f"{rail}.voltage.csv")
        drops = drop_of(rail, volts, supply)
        print(f"ir_sum: {rail} at {supply:g} V, block's own worst {block_worst * 1e3:.2f} mV, "
              f"top's worst {drops.max() * 1e3:.2f} mV over {len(drops)} points")
        for name in sorted(boxes, key=sort_key):
            x0, y0, x1, y1 = boxes[name]
            inside = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
            if not inside.any():
                failures.append(f"{name} {rail}: no point of the top's voltage file under its outline")
                continue
            top_worst = float(drops[inside].max())
            total = top_worst + block_worst
            percent = 100.0 * total / supply
            scaled = percent * args.scale
            verdict = "PASS" if percent <= args.limit and scaled <= args.scaled_limit else "FAIL"
            rows.append((name, rail, int(inside.sum()), top_worst, block_worst, total, percent, scaled, verdict))
            if verdict == "FAIL":
                failures.append(f"{name} {rail}: {percent:.3f}% at the virus power (limit {args.limit:g}%), "
                                f"{scaled:.3f}% at {args.scale:g} times it (limit {args.scaled_limit:g}%)")

    # Print and write the table
    header = ("instance", "rail", "points", "top_mv", "block_mv", "sum_mv", "sum_pct", "scaled_pct", "verdict")
    print(f"{'instance':<10} {'rail':<4} {'points':>7} {'top mV':>8} {'block mV':>9} {'sum mV':>8} "
          f"{'sum %':>7} {'x' + format(args.scale, 'g') + ' %':>8}  verdict")
    for name, rail, points, top_worst, block_worst, total, percent, scaled, verdict in rows:
        print(f"{name:<10} {rail:<4} {points:>7} {top_worst * 1e3:>8.2f} {block_worst * 1e3:>9.2f} "
              f"{total * 1e3:>8.2f} {percent:>7.3f} {scaled:>8.3f}  {verdict}")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\t".join(header) + "\n")
            for name, rail, points, top_worst, block_worst, total, percent, scaled, verdict in rows:
                stream.write(f"{name}\t{rail}\t{points}\t{top_worst * 1e3:.3f}\t{block_worst * 1e3:.3f}\t"
                             f"{total * 1e3:.3f}\t{percent:.4f}\t{scaled:.4f}\t{verdict}\n")
    if rows:
        worst = max(rows, key=lambda row: row[6])
        print(f"ir_sum: worst sum {worst[6]:.3f}% ({worst[5] * 1e3:.2f} mV) at {worst[0]} on {worst[1]}, "
              f"limit {args.limit:g}%")
    return failures


# Five-row glyphs for the map's labels
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "%": ["101", "001", "010", "100", "101"], "-": ["000", "000", "111", "000", "000"],
    "m": ["000", "000", "111", "111", "101"], "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"], "S": ["111", "100", "111", "001", "111"],
}

# Colour ramp from no drop to the map's worst
RAMP = np.array([[48, 18, 59], [40, 120, 230], [30, 200, 160], [160, 230, 60], [250, 190, 40], [220, 40, 20]], float)


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[high] * part).astype(np.uint8)


def write_text(image, text, x, y, size, ink=(255, 255, 255)):
    for glyph in text:
        rows = GLYPHS.get(glyph, GLYPHS[" "])
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = ink
        x += 4 * size


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    body = chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in notes.items():
        body += chunk(b"tEXt", key.encode() + b"\x00" + value.encode())
    body += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + body)


def draw_map(rail, xs, ys, drops, die, boxes, supply, path, pixels):
    x0, y0, x1, y1 = die
    scale = pixels / max(x1 - x0, y1 - y0)
    width, height = int(np.ceil((x1 - x0) * scale)) + 1, int(np.ceil((y1 - y0) * scale)) + 1

    # Keep the worst drop of the points in each pixel, north up
    grid = np.full((height, width), -1.0)
    columns = np.clip(((xs - x0) * scale).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - ((ys - y0) * scale).astype(int), 0, height - 1)
    np.maximum.at(grid, (rows, columns), drops)

    # Spread each pixel into empty neighbours, because rails lie some pixels apart
    for _ in range(6):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid[empty] = neighbours[empty]

    worst = float(drops.max())
    image = np.zeros((height, width, 3), np.uint8) + 40
    filled = grid >= 0
    image[filled] = colour(grid[filled] / worst if worst > 0 else grid[filled] * 0)

    # Outline the block instances
    for bx0, by0, bx1, by1 in boxes:
        left, right = int((bx0 - x0) * scale), min(int((bx1 - x0) * scale), width - 1)
        top, bottom = max(height - 1 - int((by1 - y0) * scale), 0), height - 1 - int((by0 - y0) * scale)
        image[top, left:right + 1] = 255
        image[bottom, left:right + 1] = 255
        image[top:bottom + 1, left] = 255
        image[top:bottom + 1, right] = 255

    # Add a title band and a colour bar, from no drop on the left to the worst
    size = 3
    band = np.zeros((15 * size + 30, width, 3), np.uint8) + 20
    bar = np.linspace(0.0, 1.0, width - 20)
    band[6 * size + 12:6 * size + 22, 10:width - 10] = colour(bar)[None, :, :]
    write_text(band, f"{rail} {worst * 1e3:.2f} mV {100 * worst / supply:.3f}%", 10, 6, size)
    write_text(band, "0", 10, 6 * size + 26, size)
    label = f"{worst * 1e3:.2f} mV"
    write_text(band, label, width - 10 - 4 * size * len(label), 6 * size + 26, size)
    image = np.concatenate([band, image])

    write_png(path, image, {"Title": f"Static drop on {rail}", "Worst drop": f"{worst * 1e3:.3f} mV",
                            "Supply": f"{supply:g} V"})
    return worst


def run_map(args):
    die, placed = read_def(args.run / "layout" / "final.def", master=args.block)
    boxes = []
    if placed and args.block_def:
        block_die, _ = read_def(args.block_def)
        boxes = list(outlines(placed, block_die[2] - block_die[0], block_die[3] - block_die[1]).values())
    args.out.mkdir(parents=True, exist_ok=True)
    for rail in RAILS:
        supply = read_supply(args.run / "ir" / f"{rail}.log")
        xs, ys, volts = read_voltages(args.run / "ir" / f"{rail}.voltage.csv")
        if rail == "VSS":
            supply_base = read_supply(args.run / "ir" / "VDD.log")
        else:
            supply_base = supply
        path = args.out / f"{args.name}_{rail}.png"
        worst = draw_map(rail, xs, ys, drop_of(rail, volts, supply), die, boxes, supply_base, path, args.pixels)
        print(f"ir_map: {path}, {len(volts)} points, worst {worst * 1e3:.2f} mV ({100 * worst / supply_base:.3f}%)")
    return []


def main():
    parser = argparse.ArgumentParser(description="Sum the static drop of both levels at each block instance, or draw IR maps.")
    commands = parser.add_subparsers(dest="command", required=True)

    total = commands.add_parser("sum", help="hold the top's drop at each instance plus the block's own to a limit")
    total.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    total.add_argument("--block-run", type=Path, required=True, help="the block's sign-off folder")
    total.add_argument("--block", required=True, help="the block's module")
    total.add_argument("--supply", type=float, required=True, help="V")
    total.add_argument("--limit", type=float, required=True, help="percent of the supply at the virus power")
    total.add_argument("--scale", type=float, required=True, help="power factor of the scaled limit")
    total.add_argument("--scaled-limit", type=float, required=True, help="percent at the scaled power")
    total.add_argument("--report", type=Path)

    drawing = commands.add_parser("map", help="draw a PNG of each rail's drop")
    drawing.add_argument("--run", type=Path, required=True, help="a sign-off folder")
    drawing.add_argument("--name", required=True)
    drawing.add_argument("--out", type=Path, required=True)
    drawing.add_argument("--block", help="module whose instances are outlined")
    drawing.add_argument("--block-def", type=Path, help="DEF that gives the block's size")
    drawing.add_argument("--pixels", type=int, default=1000, help="length of the longer side")

    args = parser.parse_args()
    print(f"ir_{args.command}: started")
    try:
        failures = run_sum(args) if args.command == "sum" else run_map(args)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"  {failure}")
    if args.command == "sum":
        print(f"ir_sum: {'FAIL' if failures else 'PASS'}")
    elif failures:
        print("ir_map: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
