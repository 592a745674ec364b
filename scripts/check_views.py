#!/usr/bin/env python3
# Abstract and timing view checks

import argparse
import re
import statistics
import sys
from pathlib import Path

CORNER_ORDER = ("fast", "typical", "slow")


class CheckError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise CheckError(f"{path} is empty")
    return text


def read_lef(path, name):
    """Size and pins of one macro, as {pin: use}."""
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path}: no macro {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), re.M)
        pins[pin.group(1)] = use.group(1) if use else "SIGNAL"
    return (float(size.group(1)), float(size.group(2))), pins


def read_die(path):
    """Width and height of the DEF's die in um."""
    units = die = None
    with path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (max(xs) - min(xs), max(ys) - min(ys))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return die[0] / units, die[1] / units


def read_ports(path, name):
    """Port bits of a module in a gate netlist, as {bit: direction}."""
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(name)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {name}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(module.group(1)):
        for port in (item.strip() for item in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    if not ports:
        raise CheckError(f"{path}: module {name} has no ports")
    return ports


def parse_liberty(text):
    """Groups of a Liberty file as nested [kind, argument, attributes, children]."""
    # Drop comments and join continued lines
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;)')
    root = ["root", "", {}, []]
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"cannot parse Liberty near line {line}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            group = [match.group(1), match.group(2).strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip('"')
        else:
            stack[-1][2].setdefault(match.group(6), []).append(match.group(7))
    return root


def first_value(group):
    values = group[2].get("values")
    if not values:
        return None
    number = re.search(r"-?[\d.]+(?:e-?\d+)?", values[0])
    return float(number.group()) if number else None


def read_liberty(path, name):
    """Pin directions, clock-to-output of each output and clock insertion."""
    # Find the block's cell and its pins, with those of each bus
    root = parse_liberty(read_text(path))
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell" and group[1] == name]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells named {name}")
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")
    # Take each output's slowest clock arc and each clock's insertion
    # Each table is read at its first point, the least slew and load, which
    # the views of all corners share.
    directions = {}
    clock_to_output = {}
    insertion = {}
    for pin in pins:
        directions[pin[1]] = pin[2].get("direction", "")
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            delays = [first_value(table) for table in timing[3] if table[0] in ("cell_rise", "cell_fall")]
            delays = [delay for delay in delays if delay is not None]
            if not delays:
                continue
            if kind in ("rising_edge", "falling_edge") and directions[pin[1]] == "output":
                clock_to_output[pin[1]] = max(clock_to_output.get(pin[1], 0.0), *delays)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                insertion.setdefault(pin[1], {})[side] = min(delays) if side == "min" else max(delays)
    return directions, clock_to_output, insertion


def check_abstract(args, ports):
    failures = []
    print(f"check_views: abstract {args.lef}")
    # Compare the outline with the die
    size, pins = read_lef(args.lef, args.name)
    die = read_die(args.def_file)
    line = f"  SIZE {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um"
    if all(abs(a - b) < 0.0005 for a, b in zip(size, die)):
        print(f"{line}: PASS")
    else:
        print(f"{line}: FAIL")
        failures.append(f"the abstract's SIZE is not the die of {args.def_file}")
    # Compare the signal pins with the ports, and require both supplies
    signal = {pin for pin, use in pins.items() if use not in ("POWER", "GROUND")}
    supply = sorted(pin for pin, use in pins.items() if use in ("POWER", "GROUND"))
    failures += compare_pins("abstract", signal, set(ports))
    if {"VDD", "VSS"} <= set(supply):
        print(f"  supply pins {', '.join(supply)}: PASS")
    else:
        print(f"  supply pins {', '.join(supply) or 'none'}: FAIL")
        failures.append("the abstract lacks a VDD or VSS pin")
    return failures


def compare_pins(view, found, ports):
    missing = sorted(ports - found)
    extra = sorted(found - ports)
    if not missing and not extra:
        print(f"  {len(found)} {view} pins, the netlist's {len(ports)} ports: PASS")
        return []
    print(f"  {len(found)} {view} pins, the netlist's {len(ports)} ports: FAIL")
    failures = []
    if missing:
        failures.append(f"{len(missing)} ports have no {view} pin: {', '.join(missing[:6])}")
    if extra:
        failures.append(f"{len(extra)} {view} pins are no port: {', '.join(extra[:6])}")
    return failures


def check_timing(args, ports):
    failures = []
    outputs = {port for port, direction in ports.items() if direction == "output"}
    delays = {}
    for corner, path in args.lib:
        # Compare each view's pins, and require a clock arc at every output
        print(f"check_views: {corner} timing view {path}")
        directions, clock_to_output, insertion = read_liberty(path, args.name)
        failures += [f"{corner}: {failure}" for failure in compare_pins("Liberty", set(directions), set(ports))]
        unclocked = sorted(outputs - set(clock_to_output))
        if unclocked:
            failures.append(f"{corner}: {len(unclocked)} outputs have no clock-to-output arc: {', '.join(unclocked[:6])}")
        if clock_to_output:
            values = list(clock_to_output.values())
            print(f"  clock-to-output of {len(values)} outputs: least {min(values):.1f}, median "
                  f"{statistics.median(values):.1f}, most {max(values):.1f} ps")
        for clock, latency in sorted(insertion.items()):
            print(f"  insertion from {clock}: " + ", ".join(f"{side} {value:.1f} ps" for side, value in sorted(latency.items())))
        delays[corner] = clock_to_output
    failures += check_corner_order(delays, args.ratio)
    return failures


def check_corner_order(delays, ratio):
    """Each output faster at a faster corner, the fast corner clearly so."""
    failures = []
    # Pair the corners from fast to slow, with fast and slow always
    corners = [corner for corner in CORNER_ORDER if corner in delays]
    pairs = list(zip(corners, corners[1:]))
    if "fast" in delays and "slow" in delays and ("fast", "slow") not in pairs:
        pairs.append(("fast", "slow"))
    for faster, slower in pairs:
        common = [pin for pin in delays[faster] if delays[slower].get(pin, 0) > 0]
        if not common:
            failures.append(f"the {faster} and {slower} views share no clock-to-output arc")
            continue
        ratios = {pin: delays[faster][pin] / delays[slower][pin] for pin in common}
        worst = max(ratios, key=ratios.get)
        limit = ratio if (faster, slower) == ("fast", "slow") else 1.0
        line = (f"  {faster} over {slower} clock-to-output: median {statistics.median(ratios.values()):.2f}, "
                f"worst {ratios[worst]:.2f} at {worst}, below {limit:.2f}")
        if ratios[worst] < limit:
            print(f"{line}: PASS")
        else:
            print(f"{line}: FAIL")
            failures.append(f"the {faster} view's clock-to-output at {worst} is {delays[faster][worst]:.1f} ps, "
                            f"{ratios[worst]:.2f} of the {slower} view's, not below {limit:.2f}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check a block's abstract and timing views against its layout and netlist.")
    parser.add_argument("--name", required=True, help="the block's module")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the final layout")
    parser.add_argument("--netlist", type=Path, required=True, help="the final netlist")
    parser.add_argument("--lib", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="a timing view, with corner fast, typical or slow")
    parser.add_argument("--ratio", type=float, default=0.85,
                        help="the most that the fast corner's clock-to-output may be of the slow one's")
    args = parser.parse_args()
    args.lib = [(corner, Path(path)) for corner, path in args.lib]

    print(f"check_views: {args.name}")
    try:
        if any(corner not in CORNER_ORDER for corner, _ in args.lib):
            raise CheckError(f"a corner is not one of {', '.join(CORNER_ORDER)}")
        # Check the abstract, then the timing views
        ports = read_ports(args.netlist, args.name)
        failures = check_abstract(args, ports) + check_timing(args, ports)
    except CheckError as error:
        failures = [str(error)]
    for failure in failures:
        print(f"  {failure}")
    print(f"check_views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
